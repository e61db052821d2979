source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
read_sdc $::env(VIEWS_TIMING_SDC)
read_spef $::env(VIEWS_SPEF)

set library $::env(DESIGN_NAME)_$::env(VIEW_GRADE)_$::env(VIEW_CORNER)
write_timing_model -library_name $library -cell_name $::env(DESIGN_NAME) $::env(VIEWS_DIR)/$library.lib
