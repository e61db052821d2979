# gate u_lookup.u_issue_gate
# file rtl/btb_lookup.sv
# when cmd_loop_next | cmd_alt_next | cmd_write_next
# expect bench
/^  assign issue_enable = /{:a;/;/!{N;ba};s/ | cmd_write_next//}
