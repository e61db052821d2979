# gate u_lookup.u_result_gate
# file rtl/btb_lookup.sv
# expect bench
/^  assign result_enable = /{:a;/;/!{N;ba};s/ | pred_valid | / | /}
