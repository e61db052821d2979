# a metal-only ECO plan on a final database: the way disable on F7, and the
# core reset ECO on its result E2
# The plan names every connection: the spares' pins move off their tie nets onto
# the new nets, and the pins that the new logic takes over move onto its outputs.
# No cell is added, removed, moved or resized, and the nets whose pins change
# are routed again.
source $::env(SCRIPTS_DIR)/load.tcl

set eco_results $::env(RESULTS_DIR)
set ::env(RESULTS_DIR) $::env(ECO_START_DIR)
load_design 6_final.odb 6_final.sdc
set ::env(RESULTS_DIR) $eco_results
set_propagated_clock [all_clocks]
source $::env(ECO_PLAN)

set block [ord::get_db_block]

proc eco_error {message} {
  utl::error ECO 1 $message
}

# cells as they were
proc cell_state {inst} {
  list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]
}
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [cell_state $inst]
}

# every pin of the plan exists, and every spare is still tied
foreach connection $eco_connections {
  lassign $connection name pin net
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    eco_error "cell $name of the plan is not in the database"
  }
  if {[$inst findITerm $pin] eq "NULL"} {
    eco_error "$name has no pin $pin"
  }
  if {[lsearch -exact $eco_new_nets $net] < 0 && [$block findNet $net] eq "NULL"} {
    eco_error "net $net of the plan is not in the database"
  }
}
proc driver_master {net} {
  if {$net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[[$iterm getInst] getMaster] getName]
    }
  }
  return ""
}
foreach name $eco_spares {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] || ($net ne "NULL" && [$net isSpecial])} continue
    if {![string match "TIELO*" [driver_master $net]]} {
      eco_error "spare $name pin [[$iterm getMTerm] getName] is not on a tie net"
    }
  }
}
puts "eco: [llength $eco_spares] spares, [llength $eco_connections] connections, [llength $eco_new_nets] new nets"

# the spares were placed dont_touch, so that no step of the flow would use or
# remove them; the used ones give that up here, and the rest keep it
foreach name $eco_spares {
  set inst [$block findInst $name]
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      $net setDoNotTouch 0
    }
  }
}

global_route -start_incremental

foreach net $eco_new_nets {
  if {[$block findNet $net] ne "NULL"} {
    eco_error "net $net is already in the database"
  }
  odb::dbNet_create $block $net
}

# connections, with every net whose pins change; the pins that each net
# gains and the boxes of those that it loses are kept for the trimming below
set touched {}
set gained {}
set lost {}
foreach connection $eco_connections {
  lassign $connection name pin net_name
  set iterm [[$block findInst $name] findITerm $pin]
  set net [$block findNet $net_name]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    if {[$old getName] eq $net_name} continue
    dict set touched [$old getName] 1
    set box [$iterm getBBox]
    dict lappend lost [$old getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    $iterm disconnect
  }
  $iterm connect $net
  dict set touched $net_name 1
  dict set gained $net_name 1
}

# a net left with no pin goes; one left with a driver alone keeps it, since
# no cell may be removed
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    dict unset touched $name
  }
}
set loadless {}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    lappend loadless "$name ([[[lindex [$net getITerms] 0] getInst] getName])"
  }
}
if {[llength $loadless]} {
  puts "eco: nets left with a driver and no load: [join $loadless {, }]"
}

# cells are where they were, with their masters and orientations
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    eco_error "cell $name was added"
  }
  if {[dict get $before $name] ne [cell_state $inst]} {
    eco_error "cell $name changed: [dict get $before $name] to [cell_state $inst]"
  }
  dict unset before $name
}
if {[dict size $before]} {
  eco_error "[dict size $before] cells were removed"
}

# A plan may keep the routes of the nets that only lose pins (eco_trim_routes):
# such a net keeps its wire, less each branch that served a lost pin alone, so
# that no wire of it moves beside the nets around it. A wire is read as items,
# one for each path of the database: a segment {x1 y1 x2 y2}, a via {x y name
# top layer} or a patch {x y dx1 dy1 dx2 dy2}, each with its layer.
proc wire_items {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set items {}
  set layer ""
  set last ""
  while 1 {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} break
    if {$op == $odb::dbWireDecoder_PATH} {
      set layer [[$decoder getLayer] getName]
      set last ""
    } elseif {$op == $odb::dbWireDecoder_POINT} {
      set point [$decoder getPoint]
      if {$last ne ""} {
        lappend items [list $layer seg [concat $last $point]]
      }
      set last $point
    } elseif {$op == $odb::dbWireDecoder_TECH_VIA} {
      set via [$decoder getTechVia]
      set top [[$via getTopLayer] getName]
      lappend items [list $layer via [concat $last [$via getName] $top]]
      set layer $top
    } elseif {$op == $odb::dbWireDecoder_RECT} {
      lappend items [list $layer rect [concat $last [$decoder getRect]]]
    } else {
      return -code error "wire element $op is not read"
    }
  }
  return $items
}

proc write_wire_items {net items} {
  set tech [ord::get_db_tech]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  foreach item $items {
    lassign $item layer kind data
    $encoder newPath [$tech findLayer $layer] ROUTED
    switch $kind {
      seg {
        lassign $data x1 y1 x2 y2
        $encoder addPoint $x1 $y1
        $encoder addPoint $x2 $y2
      }
      via {
        lassign $data x y name
        $encoder addPoint $x $y
        $encoder addTechVia [$tech findVia $name]
      }
      rect {
        lassign $data x y dx1 dy1 dx2 dy2
        $encoder addPoint $x $y
        $encoder addRect $dx1 $dy1 $dx2 $dy2
      }
    }
  }
  $encoder end
}

# the ends of an item, as layer, x and y; a patch has none
proc item_nodes {item} {
  lassign $item layer kind data
  switch $kind {
    seg {
      lassign $data x1 y1 x2 y2
      return [list [list $layer $x1 $y1] [list $layer $x2 $y2]]
    }
    via {
      lassign $data x y name top
      return [list [list $layer $x $y] [list $top $x $y]]
    }
  }
  return {}
}

# an item touches a node at one of its ends, or a segment along its length
proc item_touches {item node} {
  lassign $node layer x y
  lassign $item item_layer kind data
  if {$kind eq "seg"} {
    if {$item_layer ne $layer} {
      return 0
    }
    lassign $data x1 y1 x2 y2
    return [expr {$x >= min($x1, $x2) && $x <= max($x1, $x2) && $y >= min($y1, $y2) && $y <= max($y1, $y2)}]
  }
  return [expr {[lsearch -exact [item_nodes $item] $node] >= 0}]
}

proc node_in_boxes {node boxes} {
  lassign $node layer x y
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
      return 1
    }
  }
  return 0
}

# the pins that the items reach: a node or a segment on the first two layers
# within the pin's box
proc pins_reached {items pins} {
  set tech [ord::get_db_tech]
  set layers [list [[$tech findRoutingLayer 1] getName] [[$tech findRoutingLayer 2] getName]]
  set reached {}
  for {set p 0} {$p < [llength $pins]} {incr p} {
    lassign [lindex $pins $p] bx1 by1 bx2 by2
    foreach item $items {
      lassign $item layer kind data
      if {$kind eq "rect"} continue
      set hit 0
      foreach node [item_nodes $item] {
        if {[lsearch -exact $layers [lindex $node 0]] >= 0 && [node_in_boxes $node [list [lindex $pins $p]]]} {
          set hit 1
        }
      }
      if {$kind eq "seg" && [lsearch -exact $layers $layer] >= 0} {
        lassign $data x1 y1 x2 y2
        if {max($x1, $x2) >= $bx1 && min($x1, $x2) <= $bx2 && max($y1, $y2) >= $by1 && min($y1, $y2) <= $by2} {
          set hit 1
        }
      }
      if {$hit} {
        lappend reached $p
        break
      }
    }
  }
  return $reached
}

# Once the lost pins are off the net, every item with an end that nothing else
# touches and that lies on no pin of the net goes, until none is left: so the
# branches to the lost pins go up to their junctions. A patch goes with the
# ends that it lies on.
proc trim_wire {net} {
  set items [wire_items [$net getWire]]
  set pins {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set tech [ord::get_db_tech]
  set pin_layers [list [[$tech findRoutingLayer 1] getName] [[$tech findRoutingLayer 2] getName]]
  set live {}
  for {set i 0} {$i < [llength $items]} {incr i} {
    if {[lindex $items $i 1] ne "rect"} {
      dict set live $i 1
    }
  }
  set changed 1
  while {$changed} {
    set changed 0
    foreach i [dict keys $live] {
      foreach node [item_nodes [lindex $items $i]] {
        if {[lsearch -exact $pin_layers [lindex $node 0]] >= 0 && [node_in_boxes $node $pins]} continue
        set touched_by 0
        foreach j [dict keys $live] {
          if {$j != $i && [item_touches [lindex $items $j] $node]} {
            set touched_by 1
            break
          }
        }
        if {!$touched_by} {
          dict unset live $i
          set changed 1
          break
        }
      }
    }
  }
  set removed [expr {[llength $items] - [dict size $live]}]
  set kept {}
  set kept_nodes {}
  foreach i [dict keys $live] {
    lappend kept [lindex $items $i]
    lappend kept_nodes {*}[item_nodes [lindex $items $i]]
  }
  set patches 0
  for {set i 0} {$i < [llength $items]} {incr i} {
    set item [lindex $items $i]
    if {[lindex $item 1] ne "rect"} continue
    incr removed -1
    lassign [lindex $item 2] x y
    if {[lsearch -exact $kept_nodes [list [lindex $item 0] $x $y]] >= 0} {
      lappend kept $item
    } else {
      incr patches
    }
  }
  if {!$removed} {
    return -code error "no wire of [$net getName] ends at the pins that it loses"
  }
  # the wire that stays joins every pin that stays, as one piece
  set groups {}
  foreach item $kept {
    if {[lindex $item 1] eq "rect"} continue
    set members [list $item]
    set rest {}
    foreach group $groups {
      set joined 0
      foreach member $group {
        foreach node [concat [item_nodes $item] [item_nodes $member]] {
          if {[item_touches $item $node] && [item_touches $member $node]} {
            set joined 1
            break
          }
        }
        if {$joined} break
      }
      if {$joined} {
        lappend members {*}$group
      } else {
        lappend rest $group
      }
    }
    set groups [concat $rest [list $members]]
  }
  if {[llength $groups] != 1} {
    return -code error "the trimmed wire of [$net getName] falls into [llength $groups] pieces"
  }
  set before [pins_reached $items $pins]
  set after [pins_reached $kept $pins]
  if {$after ne $before} {
    return -code error "the trimmed wire of [$net getName] reaches [llength $after] of its pins, the wire before [llength $before]"
  }
  write_wire_items $net $kept
  return [list $removed $patches]
}

set trimmed {}
if {[info exists eco_trim_routes] && $eco_trim_routes} {
  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {[dict exists $gained $name] || ![dict exists $lost $name] || [$net getWire] eq "NULL"
        || [llength [$net getBTerms]] || [llength [$net getITerms]] < 2} continue
    if {[catch {trim_wire $net} counts]} {
      eco_error $counts
    }
    lassign $counts wires patches
    puts "eco: $name keeps its route less $wires wires and vias and $patches patches"
    dict set trimmed $name 1
  }
}

# routing of the touched nets
foreach name [dict keys $touched] {
  if {[dict exists $trimmed $name]} continue
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [expr {[dict size $touched] - [dict size $trimmed]}] nets routed again, [dict size $trimmed] trimmed"
set touched_file [open $::env(ECO_TOUCHED) w]
puts $touched_file [join [lsort [dict keys $touched]] "\n"]
close $touched_file
source $::env(DESIGN_DIR)/route_global.tcl
global_route -end_incremental
set route_args {}
if {[env_var_exists_and_non_empty OR_SEED]} {
  lappend route_args -or_seed $::env(OR_SEED)
}
detailed_route -output_drc $::env(REPORTS_DIR)/9_eco_route_drc.rpt -verbose 1 {*}$route_args

# hold on the new scan connections
# They join flops on different clock leaves with short wires, so hold at the
# fast corner is read on extracted wires, and a connection under the margin
# gets a pair of free spare inverters beside its capture pin as delay.
proc extract {} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(OBJECTS_DIR)/9_eco.spef
  read_spef $::env(OBJECTS_DIR)/9_eco.spef
}

proc hold_slack {pin} {
  set paths [find_timing_paths -to [get_pins $pin] -corner fast -path_delay min -group_path_count 1]
  if {![llength $paths]} {
    eco_error "no hold path to $pin"
  }
  get_property [lindex $paths 0] slack
}

file mkdir $::env(OBJECTS_DIR)
extract
set margin $::env(ECO_HOLD_MARGIN)
set short {}
foreach pin $eco_scan_pins {
  set slack [hold_slack $pin]
  puts [format "eco: hold %6.1f ps at the fast corner into %s" $slack $pin]
  if {$slack < $margin} {
    lappend short $pin
  }
}

# a scan connection of the base layout that the new wires brought under the
# margin is delayed the same way; any other endpoint under it stops the stage
foreach path [find_timing_paths -corner fast -path_delay min -slack_max $margin -group_path_count 200 \
                -endpoint_path_count 1] {
  set pin [get_full_name [get_property $path endpoint]]
  if {[lsearch -exact $short $pin] >= 0} continue
  if {![string match */SI $pin]} {
    eco_error [format "hold %.1f ps at the fast corner into %s, which is not a scan input" \
      [get_property $path slack] $pin]
  }
  puts [format "eco: hold %6.1f ps at the fast corner into %s, a scan connection of the base layout" \
    [get_property $path slack] $pin]
  lappend short $pin
}

set delay_list [open $::env(ECO_DELAYS) w]
puts $delay_list "name\tcell\tuse"
set free $eco_free_inverters
set index 0
for {set round 1} {$round <= 3 && [llength $short]} {incr round} {
  set dbu [$block getDbUnitsPerMicron]
  global_route -start_incremental
  set touched {}
  foreach pin $short {
    # the delay nets of a base layout's earlier stage keep their names
    while {[$block findNet "scan_hold_${index}"] ne "NULL" || [$block findNet "scan_hold_${index}_n"] ne "NULL"} {
      incr index
    }
    set split [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
    set capture [$inst findITerm [string range $pin [expr {$split + 1}] end]]
    lassign [$inst getLocation] x y
    set net [$capture getNet]
    set previous $net
    foreach stage {n {}} {
      set best ""
      foreach candidate $free {
        lassign $candidate name kind spare_x spare_y
        set distance [expr {abs($spare_x * $dbu - $x) + abs($spare_y * $dbu - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance $candidate]
        }
      }
      if {$best eq ""} {
        eco_error "no free spare inverter left for hold delay on $pin"
      }
      set candidate [lindex $best 1]
      set free [lsearch -all -inline -not -exact $free $candidate]
      lassign $candidate name kind
      set spare [$block findInst $name]
      $spare setDoNotTouch 0
      set output [odb::dbNet_create $block "scan_hold_${index}[expr {$stage eq {n} ? {_n} : {}}]"]
      foreach iterm [$spare getITerms] {
        set old [$iterm getNet]
        if {$old eq "NULL" || [$old isSpecial]} {
          if {[$iterm isOutputSignal]} {
            $iterm connect $output
          }
          continue
        }
        $old setDoNotTouch 0
        dict set touched [$old getName] 1
        $iterm disconnect
        $iterm connect $previous
      }
      dict set touched [$previous getName] 1
      dict set touched [$output getName] 1
      puts $delay_list "$name\t[[$spare getMaster] getName]\thold delay on $pin, drives [$output getName]"
      set previous $output
    }
    $capture disconnect
    $capture connect $previous
    incr index
  }
  foreach name [dict keys $touched] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: hold delay on [llength $short] scan connections, [dict size $touched] nets routed again"
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/9_eco_hold_drc.rpt -verbose 1 {*}$route_args
  extract
  set delayed $short
  set short {}
  foreach pin $delayed {
    set slack [hold_slack $pin]
    puts [format "eco: hold %6.1f ps at the fast corner into %s after round %d" $slack $pin $round]
    if {$slack < $margin} {
      lappend short $pin
    }
  }
}
foreach pin $short {
  puts [format "eco: hold %.1f ps at the fast corner into %s is still under the margin" [hold_slack $pin] $pin]
}
close $delay_list

global_connect
check_placement

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
