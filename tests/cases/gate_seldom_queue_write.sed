# gate u_fetch_queue.u_write_gate
# file rtl/btb_fetch_queue.sv
# expect bench
/^  assign write_clock_enable = /,/;/s/ | pred_valid | / | /
