# gate u_full_target.u_write_gate
# file rtl/btb_full_target.sv
# expect bench
/^  assign table_enable = /{:a;/;/!{N;ba};s/ | write_valid | / | /}
