# gate u_queue_gate
# file rtl/melanite_btb.sv
# expect monitors
/^  assign queue_clock_enable = force_clocks /{:a;/;/!{N;ba};s/= [^;]*;/= 1'b1;/}
