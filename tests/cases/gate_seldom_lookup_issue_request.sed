# gate u_lookup.u_issue_gate
# file rtl/btb_lookup.sv
# expect bench
/^  assign issue_enable = /{:a;/;/!{N;ba};s/ | write_request//}
