# file tests/clock_gating/clock_monitors.sv
# when ^bind fakeregfile_64x64 btb_macro_clock_monitor u_write_clock_monitor
# fault clock monitors at
# runs idle
# expect monitors
/^bind fakeregfile_64x64 btb_macro_clock_monitor u_write_clock_monitor/d
