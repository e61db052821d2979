# file tests/clock_gating/clock_monitors.sv
# when ^module btb_prefetch_work_monitor
# fault the work of unit u_prefetch is not counted
# runs half
# expect monitors
/^module btb_prefetch_work_monitor/,/^endmodule/{/watched\[/d}
