# gate u_fetch_queue.u_word_gate
# file rtl/btb_fetch_queue.sv
# expect monitors
/^  assign load_word = /{:a;/;/!{N;ba};s/= [^;]*;/= 1'b1;/}
