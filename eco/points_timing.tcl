# path reports through the points of the ECOs
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(POINTS_DB)
read_spef $::env(POINTS_SPEF)
set ::clock_tree_built 1
read_sdc $::env(POINTS_SDC)
foreach points_list $::env(POINTS_LIST) {
  source $points_list
}

set summary [open $::env(POINTS_REPORT) a]
foreach point $eco_points {
  lassign $point label pin
  set pins [get_pins -quiet $pin]
  if {![llength $pins]} {
    utl::error ECO 20 "point $label: pin $pin is not in the database"
  }
  foreach delay {max min} {
    set paths [find_timing_paths -through $pins -path_delay $delay -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
      utl::error ECO 21 "point $label: no $delay path through $pin"
    }
    set path [lindex $paths 0]
    puts $summary [format "%-6s %-6s %-34s %-44s %-5s %8.1f  %s -> %s" $::env(SPEED_GRADE) $::env(CORNERS) \
      $label $pin [expr {$delay eq "max" ? "setup" : "hold"}] [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
  puts "== $label: $pin"
  report_checks -through $pins -path_delay max -fields {slew cap fanout} -digits 1
}
close $summary
