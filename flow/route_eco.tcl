# hold repair on the routed block
# Routing takes a few ps of the hold margin that repair left after the tree. Endpoints
# under the hand-off margin at the fast corner are repaired here on extracted wires, and
# only the nets whose pins changed are routed again.
set block [ord::get_db_block]
set hold_margin $::env(ROUTE_HOLD_MARGIN)

# The extracted wires are read back as parasitics, so that repair times with them too.
proc fast_hold {} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(OBJECTS_DIR)/route_eco.spef
  read_spef $::env(OBJECTS_DIR)/route_eco.spef
  set paths [find_timing_paths -corner fast -path_delay min -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    utl::error FLW 40 "no hold path at the fast corner"
  }
  return [get_property [lindex $paths 0] slack]
}

set hold [fast_hold]
puts [format "routed hold: %.1f ps at the fast corner, hand-off margin %.1f ps" $hold $hold_margin]
if {$hold < $hold_margin} {
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
      [lmap iterm [$inst getITerms] {expr {[$iterm getNet] eq "NULL" ? "" : [[$iterm getNet] getName]}}]]
  }

  # A buffer at the input of each endpoint under the margin, beside its register, delays
  # that endpoint alone. The whole-design hold repair buffered some 950 nets for one
  # scan endpoint here.
  global_route -start_incremental
  set dbu [$block getDbUnitsPerMicron]
  set buffered 0
  foreach path [find_timing_paths -corner fast -path_delay min -slack_max $hold_margin \
                  -group_path_count 1000 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    set inst [$block findInst [get_full_name [get_property $pin instance]]]
    lassign [$inst getLocation] x y
    insert_buffer -load_pins $pin -buffer_cell BUFx2_ASAP7_75t_R \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name route_hold_buffer -net_name route_hold
    incr buffered
  }
  puts "routed hold repair: $buffered endpoints buffered"
  detailed_placement

  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation] \
      [lmap iterm [$inst getITerms] {expr {[$iterm getNet] eq "NULL" ? "" : [[$iterm getNet] getName]}}]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "routed hold repair: [dict size $touched] nets routed again"
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1
  puts [format "routed hold after repair: %.1f ps at the fast corner" [fast_hold]]
}
