# gate u_fetch_queue.u_read_gate
# file rtl/btb_fetch_queue.sv
# expect bench
/^  assign read_clock_enable = /{:a;/;/!{N;ba};s/\n *| (~stage_valid & (write_count != send_count));/;/}
