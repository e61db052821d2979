source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

# the mode's own constraints with the built tree, on the extraction that sign-off makes
# The port budgets count from the registers' mean clock arrival, which the constraints
# compute as they are read, so the parasitics come first.
read_spef $::env(FINAL_TIMING_SPEF)
set ::clock_tree_built 1
read_sdc $::env(FINAL_TIMING_SDC)

set mode $::env(FINAL_TIMING_MODE)
set corner $::env(CORNERS)

proc worst_slack {delay} {
  set paths [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    return ""
  }
  return [format %.1f [get_property [lindex $paths 0] slack]]
}

set setup [worst_slack max]
set hold [worst_slack min]
if {$setup eq "" || $hold eq ""} {
  error "final timing: no path in mode $mode at corner $corner"
}

set report [open $::env(FINAL_TIMING_REPORT) a]
puts $report [format "%-6s %-6s %-6s %10s %10s" $::env(SPEED_GRADE) $mode $corner $setup $hold]
close $report

report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators
