# gate u_prefetch.u_probe_gate
# file rtl/btb_prefetch.sv
# when ^  assign probe_clock_enable = ~running | load_probe | pf_valid | count_probe;
# expect bench
s/^  assign probe_clock_enable = ~running | load_probe | pf_valid | count_probe;/  assign probe_clock_enable = ~running | pf_valid | count_probe;/
