# gate u_prefetch.u_probe_gate
# expect monitors
/^  assign probe_clock_enable = /{:a;/;/!{N;ba};s/= [^;]*;/= 1'b1;/}
