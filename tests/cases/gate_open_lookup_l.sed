# gate u_lookup.u_lookup_gate
# file rtl/btb_lookup.sv
# expect monitors
/^  assign lookup_stage_enable = /{:a;/;/!{N;ba};s/= [^;]*;/= 1'b1;/}
