# gate u_mbist_gate
# file rtl/melanite_btb.sv
# expect monitors
/^  assign mbist_clock_enable = core_reset /{:a;/;/!{N;ba};s/= [^;]*;/= 1'b1;/}
