# gate u_fetch_queue.u_write_gate
# expect bench
/^  assign write_clock_enable = /,/;/s/ | pred_valid | / | /
