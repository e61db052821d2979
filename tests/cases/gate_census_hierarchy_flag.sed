# file tests/clock_gating/clock_monitors.sv
# when ^bind btb_clock_gate btb_hierarchy_flag
# fault no btb_clock_gate marks the RTL as written
# runs idle
# expect monitors
/^bind btb_clock_gate btb_hierarchy_flag/d
