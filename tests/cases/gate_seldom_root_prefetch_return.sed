# gate u_prefetch_gate
# file rtl/btb_prefetch.sv
# when ^  assign busy = (read_pending & (pf_valid | ~in_filter)) |
# expect bench
s/^  assign busy = (read_pending & (pf_valid | ~in_filter)) |/  assign busy =/
