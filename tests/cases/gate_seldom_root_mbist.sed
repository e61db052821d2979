# gate u_mbist_gate
# file rtl/melanite_btb.sv
# expect bench
/^  assign mbist_clock_enable = /s/ | bist_mode//
