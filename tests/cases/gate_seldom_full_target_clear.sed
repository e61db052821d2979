# gate u_full_target.u_write_gate
# file rtl/btb_full_target.sv
# when ^  assign table_enable = flush | write_valid | (clear_valid & clear_found);
# expect bench
s/^  assign table_enable = flush | write_valid | (clear_valid & clear_found);/  assign table_enable = flush | write_valid;/
