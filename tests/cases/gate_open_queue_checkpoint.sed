# gate u_fetch_queue.u_checkpoint_gate
# file rtl/btb_fetch_queue.sv
# expect monitors
/^  assign checkpoint_clock_enable = /{:a;/;/!{N;ba};s/= [^;]*;/= 1'b1;/}
