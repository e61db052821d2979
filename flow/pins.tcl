set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]

proc region {edge from to} {
  return [format "%s:%.2f-%.2f" $edge $from $to]
}

# y extent of the macros that touch the east edge
proc macro_span {master_pattern} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set low 1e12
  set high -1e12
  foreach inst [$block getInsts] {
    if {[string match $master_pattern [[$inst getMaster] getName]]} {
      set box [$inst getBBox]
      set low [expr {min($low, double([$box yMin]) / $dbu)}]
      set high [expr {max($high, double([$box yMax]) / $dbu)}]
    }
  }
  return [list $low $high]
}

# west: override at the top, redirect beside the band, update beside the LRU
set third [expr {($core_y1 - $core_y0) / 3}]
set_io_pin_constraint -region [region left $core_y0 [expr {$core_y0 + $third}]] \
  -pin_names [get_ports upd_*]
set_io_pin_constraint -region [region left [expr {$core_y0 + $third}] [expr {$core_y1 - $third}]] \
  -pin_names [get_ports redir_*]
set_io_pin_constraint -region [region left [expr {$core_y1 - $third}] $core_y1] \
  -pin_names [get_ports ovr_*]

# east: the queue above the queue macros, the probe below them
# The 58 queue pins take every second M4 track, and above the macros of the 1.6:1 die
# they fit only with a margin of half a micron.
lassign [macro_span fakeregfile_*] queue_low queue_high
set_io_pin_constraint -region [region right [expr {$queue_high + 0.5}] $core_y1] \
  -pin_names [get_ports fq_*]
set_io_pin_constraint -region [region right $core_y0 [expr {$queue_low - 0.5}]] \
  -pin_names [get_ports pf_*]

# north, west to east: scan, memory test, core clock and reset, ring
set middle [expr {$die_width / 2}]
set_io_pin_constraint -region [region top $core_x0 [expr {$core_x0 + 0.15 * $die_width}]] \
  -pin_names [get_ports {scan_en test_mode scan_in* scan_out*}]
set_io_pin_constraint -region [region top [expr {$core_x0 + 0.15 * $die_width}] [expr {$middle - 4}]] \
  -pin_names [get_ports {mbist_mode bist_start bist_done bist_fail}]
set_io_pin_constraint -region [region top [expr {$middle - 4}] [expr {$middle + 4}]] \
  -pin_names [get_ports {clk rst_n}]
set_io_pin_constraint -region [region top [expr {$middle + 4}] [expr {$core_x1 - 2}]] \
  -pin_names [get_ports {ring_clk ring_rst_n ring_in_* ring_node_id* ring_out_*}]
