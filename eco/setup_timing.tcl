# worst setup path of a routed layout in one mode at one corner, for the setup
# margin check of the ECOs, on the extraction that the final timing reads
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(SETUP_DB)
read_spef $::env(SETUP_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SETUP_SDC)

set paths [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack]
if {![llength $paths]} {
  utl::error ECO 30 "setup timing: no path in mode $::env(SETUP_MODE) at corner $::env(CORNERS)"
}
set path [lindex $paths 0]
set report [open $::env(SETUP_REPORT) a]
puts $report [format "%-6s %-6s %-6s %12.3f  %s -> %s" $::env(SPEED_GRADE) $::env(SETUP_MODE) $::env(CORNERS) \
  [get_property $path slack] [get_full_name [get_property $path startpoint]] \
  [get_full_name [get_property $path endpoint]]]
close $report
