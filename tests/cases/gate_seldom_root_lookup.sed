# gate u_lookup_gate
# file rtl/melanite_btb.sv
# expect bench
/^  assign lookup_clock_enable = /s/= force_clocks | /= /
