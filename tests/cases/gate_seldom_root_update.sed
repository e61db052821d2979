# gate u_update_gate
# file rtl/melanite_btb.sv
# expect bench
/^  assign update_clock_enable = /s/ | upd_valid;/;/
