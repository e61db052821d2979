source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
read_spef $::env(VIEWS_SPEF)

# The report's own extraction reaches timing only through a SPEF file, so the view's
# parasitics, read first, are the ones timed.
source [file join [file dirname [info script]] clock_report.tcl]
