# gate u_lookup.u_issue_gate
# file rtl/btb_lookup.sv
# when ^  assign issue_enable = cmd_write_next;
# expect bench
s/^  assign issue_enable = cmd_write_next;/  assign issue_enable = cmd_write_next \& write_set[0];/
