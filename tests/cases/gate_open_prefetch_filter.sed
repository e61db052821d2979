# gate u_prefetch.u_filter_gate
# file rtl/btb_prefetch.sv
# expect monitors
/^  assign filter_clock_enable = /{:a;/;/!{N;ba};s/= [^;]*;/= 1'b1;/}
