source $::env(DESIGN_DIR)/route_eco.tcl

# router violations
set markers 0
if {[file exists $::env(REPORTS_DIR)/5_route_drc.rpt]} {
  set report [open $::env(REPORTS_DIR)/5_route_drc.rpt]
  foreach line [split [read $report] "\n"] {
    if {[string match "violation type:*" $line]} {
      incr markers
    }
  }
  close $report
}
puts "detailed route: $markers violation markers"
