# gate u_fetch_queue.u_west_gate
# file rtl/btb_fetch_queue.sv
# expect bench
/^  assign west_clock_enable = /,/;/s/ | redir_valid | / | /
