# the new flops' clock leaves: slew, skew and hold
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(LEAVES_DB)
read_spef $::env(LEAVES_SPEF)
set ::clock_tree_built 1
read_sdc $::env(LEAVES_SDC)
source $::env(ECO_PLAN)

set block [ord::get_db_block]
set report [open $::env(LEAVES_REPORT) a]
set corner $::env(CORNERS)
set grade $::env(SPEED_GRADE)
set mode $::env(LEAVES_MODE)

foreach name $eco_flops {
  set inst [$block findInst $name]
  set leaf [[$inst findITerm CLK] getNet]
  if {$leaf eq "NULL"} {
    utl::error ECO 30 "$name has no clock"
  }

  # slew at every sink of the leaf, and the spread of clock arrival over them
  set slew_max 0.0
  set arrivals {}
  foreach iterm [$leaf getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [[$iterm getInst] getName]
      continue
    }
    set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set slew [get_property [get_pins $pin] slew_max]
    set slew_max [expr {max($slew_max, $slew)}]
    set arrival [get_property [get_pins $pin] arrival_max_rise]
    if {$arrival ne ""} {
      lappend arrivals $arrival
    }
  }
  set flop_pin [get_pins "$name/CLK"]
  set flop_slew [get_property $flop_pin slew_max]
  set flop_arrival [get_property $flop_pin arrival_max_rise]

  # hold and setup of the paths into and out of the flop
  set worst {}
  foreach {label through} [list into [get_pins "$name/D $name/SI"] from [get_pins "$name/QN"]] {
    foreach delay {min max} {
      set option [expr {$label eq "into" ? "-to" : "-from"}]
      set paths [find_timing_paths $option $through -path_delay $delay -group_path_count 1 -sort_by_slack]
      if {[llength $paths]} {
        lappend worst [format "%s %s %.1f" $label [expr {$delay eq "min" ? "hold" : "setup"}] \
          [get_property [lindex $paths 0] slack]]
      } else {
        lappend worst "$label [expr {$delay eq "min" ? "hold" : "setup"}] none"
      }
    }
  }
  puts $report [format "%-4s %-6s %-5s %-22s %-20s %-14s sinks %2d  leaf slew max %5.1f  flop slew %5.1f  arrival %6.1f (leaf %6.1f to %6.1f)  %s" \
    $grade $mode $corner $name [$leaf getName] $driver [expr {[llength [$leaf getITerms]] - 1}] $slew_max $flop_slew \
    $flop_arrival [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [join $worst ", "]]
}
close $report
