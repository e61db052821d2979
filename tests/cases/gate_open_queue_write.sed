# gate u_fetch_queue.u_write_gate
# expect monitors
/^  assign write_clock_enable = /{:a;/;/!{N;ba};s/= [^;]*;/= 1'b1;/}
