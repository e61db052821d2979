# gate u_prefetch.u_scan_gate
# file rtl/btb_prefetch.sv
# expect bench
/^  assign scan_clock_enable = /,/;/s/ | (scan_count != write_count);/;/
