# outline from the measured netlist area: 54% utilization, 1.6:1 long west to east
set target_utilization 0.54
set aspect_ratio 1.6
set core_margin 2.16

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
  # whole rows and sites next to the exact outline, the one nearest the target utilization
  set core_area [expr {($cell_area + $macro_area) / $target_utilization}]
  set rows [expr {sqrt($core_area / $aspect_ratio) / $row_height}]
  set best 1.0
  foreach row_count [list [expr {floor($rows)}] [expr {ceil($rows)}]] {
    set height [expr {$row_count * $row_height}]
    set sites [expr {$height * $aspect_ratio / $site_width}]
    foreach site_count [list [expr {floor($sites)}] [expr {ceil($sites)}]] {
      set width [expr {$site_count * $site_width}]
      set miss [expr {abs(($cell_area + $macro_area) / ($width * $height) - $target_utilization)}]
      if {$miss < $best} {
        set best $miss
        set core_width $width
        set core_height $height
      }
    }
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
puts [format "floorplan: core %.3f x %.3f um (%.0f um2), aspect %.3f, utilization %.1f%%" \
  $core_width $core_height [expr {$core_width * $core_height}] \
  [expr {$core_width / $core_height}] [expr {100.0 * $utilization}]]
puts "floorplan: die $::env(DIE_AREA), core $::env(CORE_AREA)"
