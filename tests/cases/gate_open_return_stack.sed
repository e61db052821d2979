# gate u_return_stack.u_write_gate
# file rtl/btb_return_stack.sv
# expect monitors
/^  assign stack_enable = /{:a;/;/!{N;ba};s/= [^;]*;/= 1'b1;/}
