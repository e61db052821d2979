# gate u_fetch_queue.u_word_gate
# file rtl/btb_fetch_queue.sv
# expect bench
/^  assign load_word = /s/ | read_pending | / | /
