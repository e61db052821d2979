# file tests/clock_gating/clock_monitors.sv
# when ^  localparam int CLOCK_GATES = 
# fault clock monitors at
# runs idle
# expect monitors
s/^  localparam int CLOCK_GATES = \([0-9]*\);/  localparam int CLOCK_GATES = \1 + 1;/
