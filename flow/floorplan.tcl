# outline from the measured netlist area: a 1.6:1 die long west to east, the core inset on
# every side and near 54% utilization, within the locked die-area goal
set target_utilization 0.54
set aspect_ratio 1.6
set core_margin 2.16
set die_area_goal 15850.0

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# input isolation cells stay as synthesized
# Repair would fold them into the logic behind them, as synthesis would have.
set isolation_cells 0
foreach inst [$block getInsts] {
  if {[string match *u_and [$inst getName]]} {
    $inst setDoNotTouch 1
    incr isolation_cells
  }
}
puts "input isolation cells held: $isolation_cells"

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

foreach library [[ord::get_db] getLibs] {
  set found [$library findSite $::env(PLACE_SITE)]
  if {$found ne "NULL"} {
    set site $found
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

if {[env_var_exists_and_non_empty CORE_AREA]} {
  lassign $::env(CORE_AREA) core_x0 core_y0 core_x1 core_y1
  set core_width [expr {$core_x1 - $core_x0}]
  set core_height [expr {$core_y1 - $core_y0}]
} else {
  # Whole rows set the die's height, and the die's width is the whole number of sites nearest
  # 1.6 times that height. Of the row counts around the target, the one nearest 54% whose die
  # stays within the goal is taken.
  set core_area [expr {($cell_area + $macro_area) / $target_utilization}]
  set rows [expr {int(sqrt($core_area / $aspect_ratio) / $row_height)}]
  set best ""
  for {set row_count [expr {$rows - 8}]} {$row_count <= $rows + 8} {incr row_count} {
    set die_height [expr {$row_count * $row_height + 2 * $core_margin}]
    set die_width [expr {round($die_height * $aspect_ratio / $site_width) * $site_width}]
    if {$die_width * $die_height > $die_area_goal} continue
    set width [expr {$die_width - 2 * $core_margin}]
    set height [expr {$die_height - 2 * $core_margin}]
    set miss [expr {abs(($cell_area + $macro_area) / ($width * $height) - $target_utilization)}]
    if {$best eq "" || $miss < $best} {
      set best $miss
      set core_width $width
      set core_height $height
    }
  }
  if {$best eq ""} {
    utl::error FLW 1 "no 1.6:1 die within $die_area_goal um2"
  }
  set core_x0 $core_margin
  set core_y0 $core_margin
  set core_x1 [expr {$core_x0 + $core_width}]
  set core_y1 [expr {$core_y0 + $core_height}]
  set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $core_x0 $core_y0 $core_x1 $core_y1]
  set ::env(DIE_AREA) [format "%.3f %.3f %.3f %.3f" 0 0 \
    [expr {$core_x1 + $core_margin}] [expr {$core_y1 + $core_margin}]]
}

set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2" $cell_area $macro_area]
puts [format "floorplan: core %.3f x %.3f um (%.0f um2), utilization %.1f%%" \
  $core_width $core_height [expr {$core_width * $core_height}] [expr {100.0 * $utilization}]]
lassign $::env(DIE_AREA) die_x0 die_y0 die_x1 die_y1
puts [format "floorplan: die %.3f x %.3f um (%.0f um2), aspect %.4f" \
  [expr {$die_x1 - $die_x0}] [expr {$die_y1 - $die_y0}] \
  [expr {($die_x1 - $die_x0) * ($die_y1 - $die_y0)}] [expr {($die_x1 - $die_x0) / ($die_y1 - $die_y0)}]]
puts "floorplan: die $::env(DIE_AREA), core $::env(CORE_AREA)"
