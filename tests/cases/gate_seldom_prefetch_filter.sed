# gate u_prefetch.u_filter_gate
# expect bench
/^  assign filter_clock_enable = /,/;/s/ | load_probe;/;/
