# file rtl/btb_lookup.sv
# when ^  assign way_enable = ({8{lookup_issue & predict_enable}})
# fault way macros read with predict_enable low
# runs idle update
# expect monitors
s/^  assign way_enable = ({8{lookup_issue & predict_enable}})/  assign way_enable = ({8{lookup_issue}})/
