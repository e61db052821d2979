set db [ord::get_db]
set block [ord::get_db_block]

proc clock_leaf_nets {root} {
  set leaves {}
  set pending [list $root]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set has_register 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[string match BUF* [$master getName]]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
        set has_register 1
      }
    }
    if {$has_register} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# delay behind the gates at the top of the tree
# The tree builder balances a short gated branch with a chain of buffers in front of its
# gate, and that chain runs whenever the branch above it does. A chain that feeds one gate
# alone is moved behind that gate, so that it stops with the branch. This is done for the
# gates on the free-running tree and for the gates fixed at the clock port. The chain goes
# to the far end of the gate's wire, so that the gate still drives that wire and the branch
# arrives as before.
proc top_gates {} {
  set gates {}
  set pending [list [list [[[ord::get_db_block] findBTerm clk] getNet] 0]]
  while {[llength $pending]} {
    lassign [lindex $pending 0] net gated
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set fixed [expr {[$inst getPlacementStatus] eq "FIRM"}]
      if {[string match BUF* $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [list [$output getNet] $gated]
          }
        }
      } elseif {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        if {!$gated || $fixed} {
          lappend gates $inst
        }
        if {$fixed && [[$inst findITerm GCLK] getNet] ne "NULL"} {
          lappend pending [list [[$inst findITerm GCLK] getNet] 1]
        }
      }
    }
  }
  return $gates
}

proc buffer_io {buffer} {
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal]} {
      set input $iterm
    } elseif {[$iterm isOutputSignal]} {
      set output $iterm
    }
  }
  return [list $input $output]
}

set moved 0
foreach gate [top_gates] {
  set clock_pin [$gate findITerm CLK]
  set chain {}
  set net [$clock_pin getNet]
  while {[llength [$net getITerms]] == 2 && [$net getBTerms] eq ""} {
    set driver [driver_of $net]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} break
    lappend chain $driver
    set net [[lindex [buffer_io $driver] 0] getNet]
  }
  set gated_net [[$gate findITerm GCLK] getNet]
  if {![llength $chain] || $gated_net eq "NULL"} continue
  set top_net $net
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$gated_net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
    incr count
  }
  if {$count} {
    foreach buffer $chain {
      $buffer setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    }
  }
  set last_output [[lindex [buffer_io [lindex $chain 0]] 1] getNet]
  set first_input [lindex [buffer_io [lindex $chain end]] 0]
  $clock_pin disconnect
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $last_output
    }
  }
  $first_input disconnect
  $first_input connect $gated_net
  $clock_pin connect $top_net
  incr moved [llength $chain]
  puts "clock gate [$gate getName]: [llength $chain] buffers moved behind it"
}
puts "buffers moved behind the gates at the top of the tree: $moved"

# macro clock pins onto the register tree
# Each macro gets a buffer of its own beside the nearest leaf buffer of its branch that
# clocks registers directly, driven from that leaf's input net. The macro then arrives with
# those registers and adds no load to their leaf. Leaves that feed only clock gates arrive
# about 80 ps early and are passed over.
set dbu [$block getDbUnitsPerMicron]
set macro_pins {}
set gated_macros [dict create]
foreach entry $::macro_clock_pins {
  lassign $entry inst_name pin_name root_name
  dict lappend macro_pins [list $inst_name $root_name] $pin_name
}
dict for {macro_clock pin_names} $macro_pins {
  lassign $macro_clock inst_name root_name
  set inst [$block findInst $inst_name]
  set pin_box [[$inst findITerm [lindex $pin_names 0]] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set root [$block findNet $root_name]
  set gate ""
  if {[dict exists $::macro_clock_gates $root_name]} {
    lassign [dict get $::macro_clock_gates $root_name] gate_name gate_root
    set gate [$block findInst $gate_name]
    set root [$block findNet $gate_root]
  }
  set best ""
  set best_distance -1
  foreach net [clock_leaf_nets $root] {
    set driver [driver_of $net]
    if {$driver eq "" || $net eq $root} continue
    lassign [$driver getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    if {$gate ne ""} {
      [$gate findITerm CLK] connect $root
      set root [$block findNet $root_name]
    }
    foreach pin_name $pin_names {
      [$inst findITerm $pin_name] connect $root
    }
    puts "macro clock $inst_name on the root net [$root getName]"
    continue
  }
  set parent ""
  foreach iterm [$best getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      set parent [$iterm getNet]
    }
  }
  # A gated macro keeps its gate, which takes the place of the macro's own buffer: it
  # is moved beside the leaf, driven from the leaf's input net and sized like it.
  if {$gate ne ""} {
    [$gate findITerm CLK] connect $parent
    foreach pin_name $pin_names {
      [$inst findITerm $pin_name] connect [$block findNet $root_name]
    }
    $gate swapMaster [$db findMaster ICGx8DC_ASAP7_75t_L]
    lassign [$best getLocation] leaf_x leaf_y
    $gate setLocation [expr {($leaf_x + $pin_x) / 2}] [expr {($leaf_y + $pin_y) / 2}]
    puts [format "macro clock %s through its gate beside %s, %.1f um from the pin" $inst_name \
      [$best getName] [expr {$best_distance / double($dbu)}]]
    dict lappend gated_macros [$parent getName] $gate
    continue
  }
  set loads {}
  foreach pin_name $pin_names {
    [$inst findITerm $pin_name] connect $parent
    lappend loads [get_pins $inst_name/$pin_name]
  }
  lassign [$best getLocation] x y
  insert_buffer -buffer_cell [[$best getMaster] getName] -load_pins $loads \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name macro_clock_buffer -net_name macro_clock
  puts [format "macro clock %s on its own buffer beside %s, %.1f um from the pin" $inst_name \
    [$best getName] [expr {$best_distance / double($dbu)}]]
}

# one driver for the macro gates of a branch
# On the leaf's input net a macro gate comes after the branch buffer that also drives the
# register leaves, and its wire to the macro adds more, so the macros arrived 53 to 73 ps
# after the registers. The macro gates of a branch get a buffer of their own instead, of the
# branch buffer's cell, tapped two buffers higher up and placed halfway from the buffer at
# the tap to the gates. The macros then arrive with the registers that they talk to.
dict for {parent_name gates} $gated_macros {
  set driver [driver_of [$block findNet $parent_name]]
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} continue
  set top $driver
  foreach level {1 2} {
    set upper [driver_of [[lindex [buffer_io $top] 0] getNet]]
    if {$upper eq "" || ![string match BUF* [[$upper getMaster] getName]]} break
    set top $upper
  }
  set above [[lindex [buffer_io $top] 0] getNet]
  lassign [$top getLocation] top_x top_y
  set loads {}
  set sum_x 0
  set sum_y 0
  foreach gate $gates {
    set clock_pin [$gate findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect $above
    lappend loads [get_pins [$gate getName]/CLK]
    lassign [$gate getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set count [llength $gates]
  insert_buffer -buffer_cell [[$driver getMaster] getName] -load_pins $loads \
    -location [list [expr {($sum_x / $count + $top_x) / 2.0 / $dbu}] [expr {($sum_y / $count + $top_y) / 2.0 / $dbu}]] \
    -buffer_name macro_clock_driver -net_name macro_clock_gates
  puts "macro gates on their own driver beside [$driver getName]: $count"
}

# clock buffers sized to their loads
# The tree builder uses its one buffer, the BUFx12f (BUFx16f at the roots), for
# every stage, and balances short branches with chains of it. Those toggle in
# every cycle that their branch runs. A buffer that drives a single clock pin, a
# chain link among them, is swapped for a BUFx4f, and one that drives two to four
# pins for a BUFx6f, which draw a third and a half of the power. The repair below
# then sees the new arrivals.
set resized [dict create BUFx4f_ASAP7_75t_L 0 BUFx6f_ASAP7_75t_L 0]
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]]} continue
  if {[[$inst getMaster] getName] ni {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}} continue
  set output [$inst findITerm Y]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
  set sinks 0
  foreach iterm [[$output getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      incr sinks
    }
  }
  if {$sinks == 0 || $sinks > 4} continue
  set master [expr {$sinks == 1 ? "BUFx4f_ASAP7_75t_L" : "BUFx6f_ASAP7_75t_L"}]
  $inst swapMaster [$db findMaster $master]
  dict incr resized $master
}
puts "clock buffers resized to their loads: $resized"

# constraints with the built tree
set ::clock_tree_built 1
read_sdc $::env(CLOCK_TREE_SDC)

# clocks left without a tree
# The tree builder may leave a clock with few registers unbuffered, which sign-off
# rejects, so such a clock gets one buffer at its port.
foreach port_name {clk ring_clk} {
  set net [[$block findBTerm $port_name] getNet]
  set buffers 0
  foreach iterm [$net getITerms] {
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      incr buffers
    }
  }
  puts "clock $port_name: [llength [$net getITerms]] loads at the port, $buffers of them buffers"
  if {$buffers == 0} {
    insert_buffer -net [get_nets [$net getName]] -buffer_cell BUFx12f_ASAP7_75t_L \
      -buffer_name ${port_name}_root_buffer -net_name ${port_name}_root
  }
}

# hold repair with the delay cells
# The platform bars the hold delay cells (HB1xp67 to HB4xp67) with the weak xp cells. They
# are freed for a first repair of hold alone, where an HB4xp67 gives the delay of two BUFx2
# (about 55 ps at SS) for a third of one BUFx2's energy, and barred again for the rest of the flow.
estimate_parasitics -placement
set delay_cells [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
set_dont_use $delay_cells

# repair with both corners
repair_timing_helper
detailed_placement
check_placement -verbose
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
