# gate u_lookup_gate
# file rtl/melanite_btb.sv
# when ^  assign lookup_clock_enable = force_clocks | lookup_busy | update_busy
# expect bench
/^  assign lookup_clock_enable = /s/ | update_busy//
