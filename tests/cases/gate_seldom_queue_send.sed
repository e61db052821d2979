# gate u_fetch_queue.u_send_gate
# file rtl/btb_fetch_queue.sv
# expect bench
/^  assign send_clock_enable = /,/;/s/ | credit_held | / | /
