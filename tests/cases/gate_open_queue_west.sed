# gate u_fetch_queue.u_west_gate
# file rtl/btb_fetch_queue.sv
# expect monitors
/^  assign west_clock_enable = /{:a;/;/!{N;ba};s/= [^;]*;/= 1'b1;/}
