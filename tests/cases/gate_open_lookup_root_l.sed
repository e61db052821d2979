# gate u_lookup_gate
# file rtl/btb_lookup.sv
# when ^  assign lookup_clock_enable = flush 
# expect monitors
/^  assign lookup_clock_enable = flush /{:a;/;/!{N;ba};s/= [^;]*;/= 1'b1;/}
