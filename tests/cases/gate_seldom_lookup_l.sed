# gate u_lookup.u_lookup_gate
# file rtl/btb_lookup.sv
# expect bench
/^  assign lookup_stage_enable = /{:a;/;/!{N;ba};s/ | lookup_issue//}
