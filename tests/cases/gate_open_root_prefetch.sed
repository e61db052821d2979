# gate u_prefetch_gate
# file rtl/melanite_btb.sv
# expect monitors
/^  assign prefetch_clock_enable = /{:a;/;/!{N;ba};s/= [^;]*;/= 1'b1;/}
