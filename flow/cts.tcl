set_wire_rc -clock -layer M5

# macro clock pins off the tree
# The tree builder would give the SRAMs a macro tree of their own, clocked well ahead of
# the registers that they talk to. Their clock pins are taken off here, and each macro gets
# a buffer of its own on its branch once the tree is built.
set ::macro_clock_pins {}
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin_name {clk wclk rclk} {
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    lappend ::macro_clock_pins [list [$inst getName] $pin_name [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
puts "macro clock pins held off the tree: [llength $::macro_clock_pins]"
if {[llength $::macro_clock_pins] != 13} {
  utl::error FLW 20 "expected 13 macro clock pins, found [llength $::macro_clock_pins]"
}

# macro clock gates off the tree
# Each macro has a gate of its own, which would become a sink of its branch and add
# its delay to the macro's arrival. It is taken off the tree as well and hung beside
# a register leaf once the tree is built.
set ::macro_clock_gates [dict create]
foreach entry $::macro_clock_pins {
  lassign $entry inst_name pin_name net_name
  foreach iterm [[$block findNet $net_name] getITerms] {
    set gate [$iterm getInst]
    if {![$iterm isOutputSignal] || ![string match ICG* [[$gate getMaster] getName]]} continue
    set clock_pin [$gate findITerm CLK]
    if {[$clock_pin getNet] ne "NULL"} {
      dict set ::macro_clock_gates $net_name [list [$gate getName] [[$clock_pin getNet] getName]]
      $clock_pin disconnect
    } elseif {![dict exists $::macro_clock_gates $net_name]} {
      utl::error FLW 22 "the clock gate of $inst_name has no clock input"
    }
  }
}
puts "macro clock gates held off the tree: [dict size $::macro_clock_gates]"
if {[dict size $::macro_clock_gates] != 12} {
  utl::error FLW 21 "expected 12 macro clock gates, found [dict size $::macro_clock_gates]"
}

# gates of the RTL at the clock port
# The gates that the RTL instantiates for its units, stages and register banks (u_*_gate)
# are put on free sites beside the clock port and made firm, so that every buffer of a
# gated branch lies behind its gate. A movable gate is placed again by the tree builder,
# among its registers, like a buffer of the tree.
set dbu [$block getDbUnitsPerMicron]
set port_gates {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  if {![regexp {(^|\.)u_\w+_gate\.u_icg$} [$inst getName]]} continue
  if {[[$inst findITerm CLK] getNet] eq "NULL"} continue
  lappend port_gates $inst
}
if {[llength $port_gates] < 5} {
  utl::error FLW 23 "expected the five unit gates and more, found [llength $port_gates] gates of the RTL"
}
lassign [[$block findBTerm clk] getFirstPinLocation] found clock_x clock_y
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set gate_y [expr {min($clock_y, [$core yMax]) - $row_height}]
foreach inst $port_gates {
  $inst setLocation $clock_x $gate_y
  $inst setPlacementStatus PLACED
}
detailed_placement
foreach inst $port_gates {
  $inst setPlacementStatus FIRM
  lassign [$inst getLocation] x y
  puts [format "clock gate %s fixed at (%.2f, %.2f), %.1f um from the clock port" [$inst getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
    [expr {double(abs($x - $clock_x) + abs($y - $clock_y)) / $dbu}]]
}
puts "clock gates at the clock port: [llength $port_gates]"

# input isolation cells at their pins
# A neighbour's idle data switch the wire from the pin to the isolation cell, so each
# cell is moved to its pin, and the wire to the logic behind it switches only with work.
# The cell then drives that wire, and the valid inputs reach the root gates' enables
# through it, so it takes the faster threshold of the same cell.
# nets from a pin through buffers and inverters to a cell's input, or none without a port
proc nets_from_port {net} {
  set nets {}
  while {$net ne "NULL" && ![$net isSpecial]} {
    lappend nets $net
    if {[llength [$net getBTerms]]} {
      return $nets
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
      return {}
    }
    set net [[$driver findITerm A] getNet]
  }
  return {}
}

set isolation_cells {}
foreach inst [$block getInsts] {
  if {[regexp {^u_\w+_gate\.g_bit\\?\[\d+\\?\]\.u_and$} [$inst getName]]} {
    lappend isolation_cells $inst
  }
}
set moved 0
foreach inst $isolation_cells {
  set nets [nets_from_port [[$inst findITerm A] getNet]]
  if {![llength $nets]} continue
  lassign [[lindex [[lindex $nets end] getBTerms] 0] getFirstPinLocation] found pin_x pin_y
  set pin_x [expr {max([$core xMin], min($pin_x, [$core xMax] - [[$inst getMaster] getWidth]))}]
  set pin_y [expr {max([$core yMin], min($pin_y, [$core yMax] - $row_height))}]
  $inst setLocation $pin_x $pin_y
  $inst setPlacementStatus PLACED
  $inst setDoNotTouch 0
  $inst swapMaster [[ord::get_db] findMaster AND2x2_ASAP7_75t_L]
  $inst setDoNotTouch 1
  incr moved
}
puts "isolation cells moved to their pins: $moved of [llength $isolation_cells]"

# port cells kept
# Timing repair folds a port's inverter into the gate behind it (ovr_id[0] ended on an
# AO22), and sign-off wants a buffer at every port. A port that already meets logic gets a
# buffer here, and the cells at the ports stay as placed from now on.
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net isSpecial] || [$bterm getName] in {clk ring_clk}} continue
  set logic 0
  foreach iterm [$net getITerms] {
    if {![regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
      set logic 1
    }
  }
  if {!$logic} continue
  lassign [$bterm getFirstPinLocation] found pin_x pin_y
  insert_buffer -net [get_nets [$net getName]] -buffer_cell BUFx2_ASAP7_75t_R \
    -location [list [expr {double($pin_x) / $dbu}] [expr {double($pin_y) / $dbu}]] \
    -buffer_name port_buffer -net_name port_buffered
  puts "port [$bterm getName] met logic and got a buffer"
}
set kept 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net isSpecial] || [$bterm getName] in {clk ring_clk}} continue
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
      incr kept
    }
  }
}
puts "port cells kept: $kept"

# hold repair behind the isolation cells
# The nets from a pin to its isolation cell are left alone by repair, so that hold
# buffers go behind the cell, where they switch only while the input is valid.
set quiet_nets 0
foreach inst $isolation_cells {
  foreach net [nets_from_port [[$inst findITerm A] getNet]] {
    $net setDoNotTouch 1
    incr quiet_nets
  }
}
puts "nets ahead of the isolation cells kept from repair: $quiet_nets"

# legalize the moved cells and the port buffers
# Both are then made firm, so that the legalizations after repair keep them at the pins.
detailed_placement
foreach inst $isolation_cells {
  $inst setPlacementStatus FIRM
}
foreach inst [$block getInsts] {
  if {[string match port_buffer* [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}
