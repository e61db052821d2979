# gate u_lookup.u_result_gate
# file rtl/btb_lookup.sv
# expect monitors
/^  assign result_enable = /{:a;/;/!{N;ba};s/= [^;]*;/= 1'b1;/}
