# gate u_lookup.u_issue_gate
# file rtl/btb_lookup.sv
# expect monitors
/^  assign issue_enable = /{:a;/;/!{N;ba};s/= [^;]*;/= 1'b1;/}
