source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(VIEWS_SPEF)

# The port budgets count from the built tree, so the mode's SDC is read behind it.
set ::clock_tree_built 1
source $::env(VIEW_MODE_SDC)

set mode $::env(VIEW_MODE)
write_sdc $::env(VIEWS_DIR)/$::env(DESIGN_NAME)_$mode.sdc
