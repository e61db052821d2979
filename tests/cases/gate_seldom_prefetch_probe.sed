# gate u_prefetch.u_probe_gate
# file rtl/btb_prefetch.sv
# expect bench
/^  assign probe_clock_enable = /,/;/s/ | candidate_valid | / | /
