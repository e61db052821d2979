# gate u_prefetch.u_probe_gate
# file rtl/btb_prefetch.sv
# expect monitors
/^  assign probe_clock_enable = /{:a;/;/!{N;ba};s/= [^;]*;/= 1'b1;/}
