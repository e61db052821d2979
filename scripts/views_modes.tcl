source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
read_sdc $::env(VIEWS_MODE_SDC)
read_spef $::env(VIEWS_SPEF)

# worst setup and hold slack in ps, with their endpoints
set line "$::env(VIEW_GRADE) $::env(VIEW_MODE) $::env(CORNERS)"
foreach delay {max min} {
  set paths [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    error "views_modes: no $delay path in mode $::env(VIEW_MODE)"
  }
  set path [lindex $paths 0]
  append line [format " %.1f %s" [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}
set report [open $::env(VIEWS_MODES_REPORT) a]
puts $report $line
close $report
