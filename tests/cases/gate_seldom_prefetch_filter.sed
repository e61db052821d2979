# gate u_prefetch.u_filter_gate
# file rtl/btb_prefetch.sv
# expect bench
/^  assign filter_clock_enable = /,/;/s/ | load_probe;/;/
