foreach library $::env(LIB_FILES) {
  read_liberty $library
}
set stage $::env(TIMING_STAGE)
read_db $::env(RESULTS_DIR)/$stage.odb
read_sdc $::env(RESULTS_DIR)/$stage.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc pin_location {pin} {
  set block [ord::get_db_block]
  if {[get_property $pin is_port]} {
    lassign [[$block findBTerm [get_full_name $pin]] getFirstPinLocation] found x y
  } else {
    lassign [[$block findITerm [get_full_name $pin]] getAvgXY] found x y
  }
  return [list $x $y]
}

# one line per path: slack, ends, the wire from pin to pin along it, and its cells in order
proc describe {path_end} {
  set pins [lreverse [[$path_end path] pins]]
  set launch 0
  for {set index 0} {$index < [llength $pins]} {incr index} {
    if {[get_property [lindex $pins $index] is_register_clock]} {
      set launch $index
    }
  }
  set pins [lrange $pins $launch end]
  set cells {}
  set wire 0.0
  set longest 0.0
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach driver [lrange $pins 0 end-1] load [lrange $pins 1 end] {
    if {[get_property $driver direction] eq "input" && ![get_property $driver is_port]} {
      continue
    }
    lassign [pin_location $driver] driver_x driver_y
    lassign [pin_location $load] load_x load_y
    set length [expr {double(abs($driver_x - $load_x) + abs($driver_y - $load_y)) / $dbu}]
    set wire [expr {$wire + $length}]
    set longest [expr {max($longest, $length)}]
    if {![get_property $driver is_port]} {
      lappend cells [get_property [get_lib_cells -of_objects [get_cells -of_objects $driver]] name]
    }
  }
  return [format "%8.1f ps  wire %6.1f um (longest hop %5.1f)  %s -> %s\n      %s" \
    [sta::time_sta_ui [$path_end slack]] $wire $longest [get_full_name [lindex $pins 0]] \
    [get_full_name [lindex $pins end]] [join $cells " "]]
}

proc worst_paths {count args} {
  set ends [find_timing_paths -sort_by_slack -group_path_count $count -endpoint_path_count 1 {*}$args]
  set ends [lsort -real -command {apply {{first second} {
    expr {[$first slack] < [$second slack] ? -1 : [$first slack] > [$second slack]}
  }}} $ends]
  return [lrange $ends 0 [expr {$count - 1}]]
}

set report [open $::env(REPORTS_DIR)/${stage}_timing.rpt w]
set clocks [expr {[get_property [get_clocks clk] is_propagated] ? "propagated clocks" : "ideal clocks"}]
puts $report "stage $stage, corner: $::env(CORNER), parasitics from placement, $clocks"
puts $report "clock clk period [get_property [get_clocks clk] period] ps"
puts $report [format "worst slack %.1f ps, total negative slack %.1f ps" [sta::worst_slack -max] [sta::total_negative_slack -max]]

puts $report "\nworst endpoints"
foreach path_end [worst_paths 10] {
  puts $report [describe $path_end]
}

# groups of the speed record
set macros [get_cells -filter "ref_name =~ fake*"]
set macro_outputs [get_pins -of_objects $macros -filter "direction == output"]
set macro_inputs [get_pins -of_objects $macros -filter "direction == input && name != clk"]
set flops [get_cells -filter "is_sequential && ref_name !~ fake* && ref_name !~ ICG*"]
set flop_data [get_pins -of_objects $flops -filter "name == D"]
set flop_clocks [get_pins -of_objects $flops -filter "name == CLK"]
set lookup_pc [get_cells u_lookup.lookup_pc*]
set gate_enables [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*"] -filter "name == ENA"]
set port_inputs [delete_from_list [all_inputs] [get_ports {clk ring_clk}]]
set groups [list \
  "loop, macro to macro" [list -from $macro_outputs -to $macro_inputs] \
  "macro to register" [list -from $macro_outputs -to $flop_data] \
  "register to macro" [list -from $flop_clocks -to $macro_inputs] \
  "register to register" [list -from $flop_clocks -to $flop_data] \
  "lookup PC increment" [list -from $lookup_pc -to $lookup_pc] \
  "input ports" [list -from $port_inputs] \
  "output ports" [list -to [all_outputs]] \
  "clock gate enables" [list -to $gate_enables]]

puts $report "\ngroup summary: worst slack and failing endpoints"
foreach {name arguments} $groups {
  set ends [find_timing_paths -sort_by_slack -group_path_count 10000 -endpoint_path_count 1 {*}$arguments]
  set worst ""
  set failing 0
  foreach path_end $ends {
    set slack [sta::time_sta_ui [$path_end slack]]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    if {$slack < 0} {
      incr failing
    }
  }
  if {$worst eq ""} {
    error "timing report: group '$name' has no path"
  }
  puts $report [format "%-22s %8.1f ps  %5d failing of %5d endpoints" $name $worst $failing [llength $ends]]
}

foreach {name arguments} $groups {
  puts $report "\n$name"
  foreach path_end [worst_paths 5 {*}$arguments] {
    puts $report [describe $path_end]
  }
}
close $report
puts [format "timing: worst slack %.1f ps, total negative slack %.1f ps" [sta::worst_slack -max] [sta::total_negative_slack -max]]
