source $::env(SCRIPTS_DIR)/load.tcl

set stage $::env(CLOCK_REPORT_STAGE)
if {![file exists $::env(RESULTS_DIR)/$stage.odb]} {
  error "clock_report: no database $::env(RESULTS_DIR)/$stage.odb"
}
load_design $stage.odb $stage.sdc
set_propagated_clock [all_clocks]

# parasitics of the stage
if {[string match 5_1_* $stage]} {
  estimate_parasitics -global_routing
} elseif {![regexp {^(5_2|5_3|5_route|6_)} $stage]} {
  estimate_parasitics -placement
} else {
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
  extract_parasitics -ext_model_file $::env(RCX_RULES)
}

set block [ord::get_db_block]
set corners [lmap scene [sta::scenes] { $scene name }]
set clock_names [lmap clock [all_clocks] { get_name $clock }]

# midway between early and late arrival of the rising edge, in ps
proc arrival {pin corner} {
  with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
  foreach line [split $text "\n"] {
    if {[regexp {^\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $line -> clock early late]} {
      return [list $clock [expr {($early + $late) / 2.0}]]
    }
  }
  return {}
}

proc summary {values} {
  set sorted [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  list [lindex $sorted 0] $mean [lindex $sorted end]
}

# every clock needs a buffered tree below its port
foreach clock_name $clock_names {
  set net [[$block findBTerm $clock_name] getNet]
  set buffered 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set buffered 1
    }
  }
  if {!$buffered} {
    error "clock_report: clock $clock_name has no tree at its port"
  }
}

# spare flops, whose clock pins are tied low until a metal fix uses them
set spares [dict create]
set spare_file [open $::env(DESIGN_DIR)/spares.tsv]
foreach line [lrange [split [string trim [read $spare_file]] "\n"] 1 end] {
  dict set spares [lindex [split $line "\t"] 0] 1
}
close $spare_file

# registers and macro clock pins
set register_pins {}
set spare_pins 0
foreach pin [all_registers -clock_pins] {
  set inst_name [get_full_name [$pin instance]]
  set master [[$block findInst $inst_name] getMaster]
  if {[dict exists $spares $inst_name]} {
    incr spare_pins
  } elseif {![$master isBlock] && ![string match ICG* [$master getName]]} {
    lappend register_pins $pin
  }
}
puts "clock_report: [llength $register_pins] register clock pins, $spare_pins listed spare flops left out"

set macro_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set pin_name [[$iterm getMTerm] getName]
    if {$pin_name ni {clk wclk rclk}} continue
    if {[$iterm getNet] eq "NULL"} {
      error "clock_report: macro clock pin [$inst getName]/$pin_name is not connected"
    }
    lappend macro_pins [get_pins [$inst getName]/$pin_name]
  }
}
if {[llength $macro_pins] != 13} {
  error "clock_report: expected 13 macro clock pins, found [llength $macro_pins]"
}

# registers on port paths, scan and clock ports aside
set inputs {}
foreach port [all_inputs] {
  set name [get_name $port]
  if {$name ni {clk ring_clk scan_en test_mode} && ![string match scan_in* $name]} {
    lappend inputs $port
  }
}
set outputs {}
foreach port [all_outputs] {
  if {![string match scan_out* [get_name $port]]} {
    lappend outputs $port
  }
}
set port_cells {}
foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
  if {![get_property $pin is_port]} {
    dict set port_cells [get_full_name [$pin instance]] 1
  }
}
foreach pin [get_fanin -to $outputs -startpoints_only -flat] {
  if {![get_property $pin is_port]} {
    dict set port_cells [get_full_name [$pin instance]] 1
  }
}
set port_pins {}
foreach pin $register_pins {
  if {[dict exists $port_cells [get_full_name [$pin instance]]]} {
    lappend port_pins $pin
  }
}
if {![llength $port_pins]} {
  error "clock_report: no registers found on port paths"
}

# registers of the lookup loop, which the way macros close
set loop_pins {}
foreach pin $register_pins {
  if {[regexp {^u_lookup\.lookup_(pc|slots|read)} [get_full_name [$pin instance]]]} {
    lappend loop_pins $pin
  }
}
if {![llength $loop_pins]} {
  error "clock_report: no registers of the lookup loop found"
}

set report [open $::env(CLOCK_REPORT_FILE) w]
puts $report "clock insertion delay and skew, stage $stage, arrival midway between early and late (ps)"
foreach corner $corners {
  puts $report "\ncorner $corner"
  set groups {}
  foreach {group pins} [list registers $register_pins port_registers $port_pins loop_registers $loop_pins] {
    foreach pin $pins {
      set found [arrival $pin $corner]
      if {![llength $found]} {
        error "clock_report: no clock arrival at [get_full_name $pin] in corner $corner"
      }
      lassign $found clock time
      dict lappend groups "$clock $group" $time
    }
  }
  puts $report [format "  %-9s %-15s %6s %8s %8s %8s %7s" clock group count min mean max skew]
  foreach key [lsort [dict keys $groups]] {
    set values [dict get $groups $key]
    lassign [summary $values] low mean high
    lassign $key clock group
    dict set means $corner $key $mean
    puts $report [format "  %-9s %-15s %6d %8.1f %8.1f %8.1f %7.1f" $clock $group \
      [llength $values] $low $mean $high [expr {$high - $low}]]
  }
  puts $report [format "\n  %-40s %8s %12s %12s %12s" "macro clock pin" arrival "- registers" "- port regs" \
    "- loop regs"]
  foreach pin [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} $macro_pins] {
    set found [arrival $pin $corner]
    if {![llength $found]} {
      error "clock_report: no clock arrival at macro pin [get_full_name $pin] in corner $corner"
    }
    lassign $found clock time
    puts $report [format "  %-40s %8.1f %12.1f %12.1f %12.1f" [get_full_name $pin] $time \
      [expr {$time - [dict get $means $corner "$clock registers"]}] \
      [expr {$time - [dict get $means $corner "$clock port_registers"]}] \
      [expr {$time - [dict get $means $corner "$clock loop_registers"]}]]
  }
}
# clock pin slew, worst of the corners
set worst_slew 0.0
set worst_pin ""
set over 0
foreach pin [concat $register_pins $macro_pins] {
  set slew [get_property $pin slew_max]
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_pin [get_full_name $pin]
  }
  if {$slew > 60.0} {
    incr over
  }
}
puts $report [format "\nclock pin slew, worst corner: %.1f ps at %s, %d of %d pins over 60 ps" \
  $worst_slew $worst_pin $over [llength [concat $register_pins $macro_pins]]]

close $report
puts "clock_report: wrote $::env(CLOCK_REPORT_FILE)"
