# gate u_fetch_queue.u_write_gate
# file rtl/btb_fetch_queue.sv
# expect monitors
/^  assign write_clock_enable = /{:a;/;/!{N;ba};s/= [^;]*;/= 1'b1;/}
