# gate u_update.u_write_gate
# file rtl/btb_update.sv
# expect bench
/^  btb_clock_gate u_write_gate (/,/);/s/\.enable      (push)/.enable      (1'b0)/
