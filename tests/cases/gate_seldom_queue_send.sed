# gate u_fetch_queue.u_send_gate
# expect bench
/^  assign send_clock_enable = /,/;/s/ | credit_held | / | /
