# functional ECO on release 1.1's final database
# The patch names the registers whose next state changes, the nets they read
# now, the cells to add and the cells that are left without a load. Every
# other cell keeps its place, and only the nets whose pins change are routed again.
source $::env(SCRIPTS_DIR)/load.tcl

# the start database, from release 1.1's own results folder
set eco_results $::env(RESULTS_DIR)
set ::env(RESULTS_DIR) $::env(ECO_START_DIR)
load_design 6_final.odb 6_final.sdc
set ::env(RESULTS_DIR) $eco_results
set_propagated_clock [all_clocks]
source $::env(ECO_PATCH)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc eco_error {message} {
  utl::error ECO 1 $message
}

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    eco_error "net $name of the patch is not in the database"
  }
  return $net
}

# objects of the patch
foreach entry $eco_rewired {
  lassign $entry name pin old_net new_net
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    eco_error "register $name is not in the database"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $old_net} {
    eco_error "$name/$pin is not on net $old_net"
  }
}
foreach name $eco_removed {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    eco_error "cell $name to remove is not in the database"
  }
}
set new_nets {}
foreach entry $eco_added {
  lassign $entry name master connections
  if {[$db findMaster $master] eq "NULL"} {
    eco_error "cell $master is not in the libraries"
  }
  if {[$block findInst $name] ne "NULL"} {
    eco_error "cell $name is already in the database"
  }
  dict for {pin net} $connections {
    if {[string match "${eco_prefix}_net_*" $net]} {
      dict set new_nets $net 1
    } else {
      find_net $net
    }
  }
}
puts "eco: [llength $eco_added] cells to add, [llength $eco_removed] to remove, [llength $eco_rewired] pins to rewire"

# nets whose pins change lose their wires
set touched {}
proc touch {net} {
  if {$net ne "NULL" && ![$net isSpecial]} {
    dict set ::touched [$net getName] 1
  }
}

global_route -start_incremental

# added cells and nets
foreach net [dict keys $new_nets] {
  odb::dbNet_create $block $net
}
set added_insts {}
foreach entry $eco_added {
  lassign $entry name master connections
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  dict for {pin net} $connections {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      eco_error "$master has no pin $pin"
    }
    $iterm connect [find_net $net]
    touch [find_net $net]
  }
  lappend added_insts $inst
}

# register inputs
foreach entry $eco_rewired {
  lassign $entry name pin old_net new_net
  set iterm [[$block findInst $name] findITerm $pin]
  touch [$iterm getNet]
  $iterm disconnect
  $iterm connect [find_net $new_net]
}

# cells that drive nothing now
foreach name $eco_removed {
  set inst [$block findInst $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    if {[$iterm isOutputSignal] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      eco_error "cell $name still drives [$net getName]"
    }
    touch $net
  }
  odb::dbInst_destroy $inst
}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    dict unset touched $name
  }
}

# placement
# Each added cell goes to the nearest run of fill cells that it fits in, near
# the mean of the cells that it connects to. Only the fill under it is removed,
# so no cell of the start database moves.
set fill_masters [lmap master $::env(FILL_CELLS) {expr {[$db findMaster $master] eq "NULL" ? [continue] : $master}}]
set rows {}
foreach row [$block getRows] {
  dict set rows [[$row getBBox] yMin] $row
}
set fill_by_row {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $fill_masters [[$inst getMaster] getName]] >= 0} {
    dict lappend fill_by_row [[$inst getBBox] yMin] $inst
  }
}

proc connected_centre {inst} {
  set x 0
  set y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell eq $inst || ![$cell isPlaced]} continue
      set box [$cell getBBox]
      set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
      set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
      incr count
    }
  }
  if {$count == 0} {
    eco_error "added cell [$inst getName] connects to no placed cell"
  }
  list [expr {$x / $count}] [expr {$y / $count}]
}

# runs of abutting fill cells in a row, as {x_min x_max {cells}}
proc fill_runs {y} {
  if {![dict exists $::fill_by_row $y]} {
    return {}
  }
  set cells [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} \
    [dict get $::fill_by_row $y]]
  set runs {}
  set start -1
  foreach cell $cells {
    set box [$cell getBBox]
    if {$start >= 0 && [$box xMin] == $end} {
      set end [$box xMax]
      lappend members $cell
      continue
    }
    if {$start >= 0} {
      lappend runs [list $start $end $members]
    }
    set start [$box xMin]
    set end [$box xMax]
    set members [list $cell]
  }
  if {$start >= 0} {
    lappend runs [list $start $end $members]
  }
  return $runs
}

set placed_report {}
foreach inst $added_insts {
  lassign [connected_centre $inst] target_x target_y
  set width [[$inst getMaster] getWidth]
  set best {}
  foreach y [dict keys $rows] {
    set dy [expr {abs($y + [[[dict get $rows $y] getBBox] dy] / 2.0 - $target_y)}]
    if {$dy > 20 * $dbu || ($best ne "" && $dy >= [lindex $best 0])} continue
    set row [dict get $rows $y]
    set site [[$row getSite] getWidth]
    set origin [[$row getBBox] xMin]
    foreach run [fill_runs $y] {
      lassign $run run_min run_max members
      if {$run_max - $run_min < $width} continue
      set x [expr {round(($target_x - $width / 2.0 - $origin) / $site) * $site + $origin}]
      set x [expr {max($run_min, min($x, $run_max - $width))}]
      set cost [expr {$dy + abs($x + $width / 2.0 - $target_x)}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $y $x $members]
      }
    }
  }
  if {$best eq ""} {
    eco_error "no free site within 20 um of [$inst getName]"
  }
  lassign $best cost y x members
  set kept {}
  foreach cell $members {
    set box [$cell getBBox]
    if {[$box xMax] > $x && [$box xMin] < $x + $width} {
      odb::dbInst_destroy $cell
    } else {
      lappend kept $cell
    }
  }
  dict set fill_by_row $y [concat [lmap cell [dict get $fill_by_row $y] \
    {expr {[lsearch -exact $members $cell] >= 0 ? [continue] : $cell}}] $kept]
  $inst setOrient [[dict get $rows $y] getOrient]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend placed_report [format "%s %s at (%.3f, %.3f) um, %.2f um from its target" [$inst getName] \
    [[$inst getMaster] getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [expr {$cost / $dbu}]]
}
puts [join $placed_report "\n"]

# routing of the touched nets
foreach name [dict keys $touched] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $touched] nets routed again"
source $::env(DESIGN_DIR)/route_global.tcl
global_route -end_incremental
set route_args {}
if {[env_var_exists_and_non_empty OR_SEED]} {
  lappend route_args -or_seed $::env(OR_SEED)
}
detailed_route -output_drc $::env(REPORTS_DIR)/9_eco_route_drc.rpt -verbose 1 {*}$route_args

# timing of the touched paths, on extracted wires
extract_parasitics -ext_model_file $::env(RCX_RULES)
file mkdir $::env(OBJECTS_DIR)
write_spef $::env(OBJECTS_DIR)/9_eco.spef
read_spef $::env(OBJECTS_DIR)/9_eco.spef
set through {}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    lappend through [get_full_name [get_nets $name]]
  }
}
# The added cells were sized for their loads when the patch was made. A touched
# path under the hand-off margins stops the ECO, so that it is looked at before
# anything is repaired.
set margins [dict create setup $::env(ECO_SETUP_MARGIN) hold $::env(ROUTE_HOLD_MARGIN)]
foreach {corner delay label} {slow max setup fast min hold} {
  set paths [find_timing_paths -through [get_nets $through] -corner $corner -path_delay $delay \
    -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    eco_error "no $label path through the touched nets at the $corner corner"
  }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  puts [format "eco: worst %s through the touched nets %.1f ps at the %s corner, to %s" $label \
    $slack $corner [get_full_name [get_property $path endpoint]]]
  if {$slack < [dict get $margins $label]} {
    eco_error [format "%s through the touched nets is %.1f ps, under the margin of %s ps" $label \
      $slack [dict get $margins $label]]
  }
}

# fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
