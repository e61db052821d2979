source $::env(PLATFORM_DIR)/liberty_suppressions.tcl

# Sign-off's timer takes the inputs of a gate that carry one signal one by one, and the
# views are timed as it times them.
set_joint_inputs 0
