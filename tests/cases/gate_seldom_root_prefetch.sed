# gate u_prefetch_gate
# file rtl/melanite_btb.sv
# expect bench
/^  assign prefetch_clock_enable = /s/ | prefetch_busy;/;/
