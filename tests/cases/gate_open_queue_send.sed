# gate u_fetch_queue.u_send_gate
# file rtl/btb_fetch_queue.sv
# expect monitors
/^  assign send_clock_enable = /{:a;/;/!{N;ba};s/= [^;]*;/= 1'b1;/}
