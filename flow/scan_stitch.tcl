set block [ord::get_db_block]
set clock_chains {clk 8 ring_clk 1}
set band_height 1.08

# What drives a pin, back through buffers and inverters (and clock gates, for a clock):
# {port NAME}, {instance INST} at the first cell with more than one input, or {}.
proc driver_of {iterm through_clock_gates} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver NULL
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver $pin
      }
    }
    if {$driver eq "NULL"} {
      return {}
    }
    set inst [$driver getInst]
    set inputs {}
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        lappend inputs $pin
      }
    }
    set clock_input [$inst findITerm CLK]
    if {$through_clock_gates && [string match ICG* [[$inst getMaster] getName]]} {
      set net [$clock_input getNet]
    } elseif {[llength $inputs] == 1} {
      set net [[lindex $inputs 0] getNet]
    } else {
      return [list instance $inst]
    }
  }
  return {}
}

proc clock_source {iterm} {
  lassign [driver_of $iterm 1] kind name
  return [expr {$kind eq "port" ? $name : ""}]
}

proc location {inst} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$inst getLocation] x y
  return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# serpentine through bands of one column, north to south or south to north
proc snake {flops downward band_height} {
  set keyed {}
  foreach inst $flops {
    lassign [location $inst] x y
    lappend keyed [list $inst $x [expr {int(floor($y / $band_height))}]]
  }
  set bands [lsort -integer -unique [lmap item $keyed {lindex $item 2}]]
  if {$downward} {
    set bands [lreverse $bands]
  }
  set order {}
  set eastward 1
  foreach band $bands {
    set members [lsearch -all -inline -exact -index 2 $keyed $band]
    set members [lsort -real -index 1 [expr {$eastward ? "-increasing" : "-decreasing"}] $members]
    lappend order {*}[lmap item $members {lindex $item 0}]
    set eastward [expr {!$eastward}]
  }
  return $order
}

# A flop that takes an asynchronous input or data from the other clock domain, such as the
# first stage of a synchronizer, must not drive scan_out, so the last other flop ends the chain.
proc captures_crossing {inst domain_of} {
  if {[regexp {sync.*first_stage} [$inst getName]]} {
    return 1
  }
  lassign [driver_of [$inst findITerm D] 0] kind source
  if {$kind eq "port"} {
    return [expr {$source in {rst_n ring_rst_n bist_start mbist_mode}}]
  }
  if {$kind eq "instance" && [dict exists $domain_of [$source getName]]} {
    return [expr {[dict get $domain_of [$source getName]] ne [dict get $domain_of [$inst getName]]}]
  }
  return 0
}

proc keep_crossing_off_end {order domain_of} {
  for {set position [expr {[llength $order] - 1}]} {$position >= 0} {incr position -1} {
    if {![captures_crossing [lindex $order $position] $domain_of]} {
      set last [lindex $order $position]
      return [concat [lreplace $order $position $position] [list $last]]
    }
  }
  utl::error FLW 32 "every flop of a chain captures a crossing"
}

proc output_net {inst} {
  set pin [$inst findITerm QN]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "scan_[$inst getName]_qn"]
    $pin connect $net
  }
  return $net
}

proc port {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 30 "no port $name"
  }
  return $bterm
}

# spares stay off the chains
set spares [dict create]
set spare_file [open $::env(DESIGN_DIR)/spares.tsv]
foreach line [lrange [split [string trim [read $spare_file]] "\n"] 1 end] {
  dict set spares [lindex [split $line "\t"] 0] 1
}
close $spare_file

# flops by clock domain
set domains [dict create]
set domain_of [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $spares [$inst getName]]} continue
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set source [clock_source [$inst findITerm CLK]]
    if {![dict exists $clock_chains $source]} {
      utl::error FLW 31 "[$inst getName] is clocked from '$source', which has no chain"
    }
    dict lappend domains $source $inst
    dict set domain_of [$inst getName] $source
  }
}

# chains: balanced slices west to east, each down one half and up the other
set chains {}
foreach {clock count} $clock_chains {
  set flops [lsort -real -index 1 [lmap inst [dict get $domains $clock] {
    list $inst {*}[location $inst]
  }]]
  set total [llength $flops]
  for {set slice 0} {$slice < $count} {incr slice} {
    set first [expr {$slice * $total / $count}]
    set last [expr {($slice + 1) * $total / $count - 1}]
    set members [lmap item [lrange $flops $first $last] {lindex $item 0}]
    set half [expr {[llength $members] / 2}]
    set order [concat [snake [lrange $members 0 [expr {$half - 1}]] 1 $band_height] \
      [snake [lrange $members $half end] 0 $band_height]]
    lappend chains [list $clock [keep_crossing_off_end $order $domain_of]]
  }
}

# stitch
set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
set index 0
foreach chain $chains {
  lassign $chain clock order
  set scan_in [port "scan_in\[$index\]"]
  set previous_net [$scan_in getNet]
  if {$previous_net eq "NULL"} {
    set previous_net [odb::dbNet_create $block "scan_in\[$index\]"]
    $scan_in connect $previous_net
  }
  foreach inst $order {
    [$inst findITerm SI] connect $previous_net
    set previous_net [output_net $inst]
  }

  set scan_out [port "scan_out\[$index\]"]
  set tie_net [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous_net

  # drop the tie cell that held scan_out low
  if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0} {
    set pins [$tie_net getITerms]
    if {[llength [lsearch -all -inline -not [lmap pin $pins {$pin isOutputSignal}] 1]] == 0} {
      foreach pin $pins {
        odb::dbInst_destroy [$pin getInst]
      }
      odb::dbNet_destroy $tie_net
    }
  }

  puts $report [format "chain %d %-8s %5d flops  first %s  last %s" $index $clock \
    [llength $order] [[lindex $order 0] getName] [[lindex $order end] getName]]
  incr index
}
close $report
puts "scan: [llength $chains] chains stitched"
