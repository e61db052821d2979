# gate u_lookup.u_result_gate
# file rtl/btb_lookup.sv
# when ^  assign result_enable = lookup_valid | alt_from_reprobe;
# expect bench
s/^  assign result_enable = lookup_valid | alt_from_reprobe;/  assign result_enable = lookup_valid;/
