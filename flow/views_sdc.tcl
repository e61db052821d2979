source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(VIEWS_SPEF)

# The port budgets count from the built tree, so the SDC is read behind it. It
# takes the period and budgets of the grade in SPEED_GRADE.
set ::clock_tree_built 1
source $::env(VIEW_SOURCE_SDC)

write_sdc $::env(VIEW_SDC)
