# gate u_fetch_queue.u_west_gate
# expect bench
/^  assign west_clock_enable = /,/;/s/ | redir_valid | / | /
