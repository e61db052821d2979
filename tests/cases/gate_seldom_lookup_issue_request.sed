# gate u_lookup.u_issue_gate
# file rtl/btb_lookup.sv
# when ^  assign issue_enable = flush | redirect | reprobe_start | reprobe_done | write_request
# expect bench
/^  assign issue_enable = /{:a;/;/!{N;ba};s/ | write_request//}
