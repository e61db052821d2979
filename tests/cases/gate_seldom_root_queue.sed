# gate u_queue_gate
# file rtl/melanite_btb.sv
# expect bench
/^  assign queue_clock_enable = /s/ | fq_credit;/;/
