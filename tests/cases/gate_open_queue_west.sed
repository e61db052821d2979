# gate u_fetch_queue.u_west_gate
# expect monitors
/^  assign west_clock_enable = /{:a;/;/!{N;ba};s/= [^;]*;/= 1'b1;/}
