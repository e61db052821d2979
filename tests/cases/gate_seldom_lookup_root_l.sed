# gate u_lookup_gate
# file rtl/btb_lookup.sv
# when ^  assign lookup_clock_enable = flush 
# expect bench
/^  assign lookup_clock_enable = flush /{:a;/;/!{N;ba};s/\n *| lookup_valid | / | /}
