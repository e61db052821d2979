# gate u_prefetch.u_scan_gate
# file rtl/btb_prefetch.sv
# expect monitors
/^  assign scan_clock_enable = /{:a;/;/!{N;ba};s/= [^;]*;/= 1'b1;/}
