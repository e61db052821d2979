set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# spare list
set spare_file [open $::env(DESIGN_DIR)/spares.tsv]
set groups [dict create]
foreach line [lrange [split [string trim [read $spare_file]] "\n"] 1 end] {
  lassign [split $line "\t"] name cell region group
  if {[$db findMaster $cell] eq "NULL"} {
    utl::error FLW 60 "spare $name: no cell $cell"
  }
  dict lappend groups [list $region $group] [list $name $cell]
}
close $spare_file

set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]

# regions from the macros
# The update path sits west of the LRU macro, below the top macro row. The queue control
# and the prefetcher face the pin edges of their queue copies, above and below the band.
proc macro_named {master_pattern name_pattern keep} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match $master_pattern [[$inst getMaster] getName]]} continue
    if {[regexp -nocase $name_pattern [$inst getName]] == $keep} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 61 "expected one $master_pattern macro for '$name_pattern', found [llength $found]"
  }
  set box [[lindex $found 0] getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $dbu}}]
}

set lru [macro_named fakeram7_256x32 lru 1]
set fetch_copy [macro_named fakeregfile_64x64 prefetch 0]
set prefetch_copy [macro_named fakeregfile_64x64 prefetch 1]
set top_row_y0 $core_y1
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set y0 [expr {double([$box yMin]) / $dbu}]
  if {[string match fakeram* [[$inst getMaster] getName]] && $y0 > ($core_y0 + $core_y1) / 2} {
    set top_row_y0 [expr {min($top_row_y0, $y0)}]
  }
}
set reach 30.0
set regions [dict create \
  core [list $core_x0 $core_y0 $core_x1 $core_y1] \
  update [list $core_x0 $core_y0 [lindex $lru 0] $top_row_y0] \
  queue [list [expr {[lindex $fetch_copy 0] - $reach}] [lindex $fetch_copy 1] $core_x1 $core_y1] \
  prefetch [list [expr {[lindex $prefetch_copy 0] - $reach}] $core_y0 $core_x1 [lindex $prefetch_copy 3]]]

# free places for a group
# Every fourth row line is tried, in steps of 40 sites, clear of taps and endcaps. Rows
# are cut around the macro halos, so a place on a row keeps out of them.
set group_width 0
foreach members [dict values $groups] {
  set width 0
  foreach member $members {
    incr width [[$db findMaster [lindex $member 1]] getWidth]
  }
  set group_width [expr {max($group_width, $width)}]
}
set occupied [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
}
set candidates {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set site [$row getSite]
  if {([$box yMin] - [$core yMin]) / [$site getHeight] % 4 != 0} continue
  set step [expr {40 * [$site getWidth]}]
  for {set x [$box xMin]} {$x + $group_width <= [$box xMax]} {incr x $step} {
    set clear 1
    if {[dict exists $occupied [$box yMin]]} {
      foreach span [dict get $occupied [$box yMin]] {
        if {$x < [lindex $span 1] && [lindex $span 0] < $x + $group_width} {
          set clear 0
          break
        }
      }
    }
    if {$clear} {
      lappend candidates [list [expr {double($x) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
        $x [$box yMin] [$row getOrient]]
    }
  }
}
puts "spares: [llength $candidates] free places for a group of up to [expr {double($group_width) / $dbu}] um"

proc distance {place center} {
  return [expr {hypot([lindex $place 0] - [lindex $center 0], [lindex $place 1] - [lindex $center 1])}]
}

# a place clear of the groups at others, with a micron between groups of one row
proc clear_of {place others width} {
  foreach other $others {
    if {[lindex $place 1] == [lindex $other 1] && abs([lindex $place 0] - [lindex $other 0]) < $width + 1.0} {
      return 0
    }
  }
  return 1
}

# Groups are spread by Lloyd's method over the free places of their region, started from
# far-apart places. Groups already placed hold still, so that a region's own groups fill
# the gaps between those of the core.
proc spread {places count fixed width} {
  set centers {}
  while {[llength $centers] < $count} {
    set best [lindex $places [expr {[llength $places] / 2}]]
    set best_distance -1
    foreach place $places {
      set nearest 1e12
      foreach center [concat $centers $fixed] {
        set nearest [expr {min($nearest, [distance $place $center])}]
      }
      if {$nearest < 1e12 && $nearest > $best_distance} {
        set best $place
        set best_distance $nearest
      }
    }
    lappend centers $best
  }

  set all [concat $centers $fixed]
  for {set round 0} {$round < 20} {incr round} {
    set sums [lrepeat $count {0.0 0.0 0}]
    foreach place $places {
      set nearest 0
      set nearest_distance 1e12
      set index 0
      foreach center $all {
        set place_distance [distance $place $center]
        if {$place_distance < $nearest_distance} {
          set nearest $index
          set nearest_distance $place_distance
        }
        incr index
      }
      if {$nearest < $count} {
        lassign [lindex $sums $nearest] sum_x sum_y members
        lset sums $nearest [list [expr {$sum_x + [lindex $place 0]}] [expr {$sum_y + [lindex $place 1]}] \
          [incr members]]
      }
    }
    for {set index 0} {$index < $count} {incr index} {
      lassign [lindex $sums $index] sum_x sum_y members
      if {$members} {
        lset all $index [list [expr {$sum_x / $members}] [expr {$sum_y / $members}]]
      }
    }
  }

  # each center to the nearest free place
  set chosen {}
  foreach center [lrange $all 0 [expr {$count - 1}]] {
    set best ""
    set best_distance 1e12
    foreach place $places {
      set place_distance [distance $place $center]
      if {$place_distance < $best_distance && [clear_of $place $chosen $width]} {
        set best $place
        set best_distance $place_distance
      }
    }
    if {$best eq ""} {
      utl::error FLW 66 "no free place left for a spare group"
    }
    lappend chosen $best
  }
  return $chosen
}

proc within {place box} {
  lassign $box x0 y0 x1 y1
  return [expr {[lindex $place 0] >= $x0 && [lindex $place 0] <= $x1 \
    && [lindex $place 1] >= $y0 && [lindex $place 1] <= $y1}]
}

# groups by region, the core first
set placed {}
set report [open $::env(REPORTS_DIR)/spares.rpt w]
set region_names [lsort -unique [lmap key [dict keys $groups] {lindex $key 0}]]
set width_um [expr {double($group_width) / $dbu}]
foreach region [concat core [lsearch -all -inline -not -exact $region_names core]] {
  if {![dict exists $regions $region]} {
    utl::error FLW 62 "spare region $region is not known"
  }
  set box [dict get $regions $region]
  set keys [lsort -integer -index 1 [lsearch -all -inline -index 0 [dict keys $groups] $region]]
  set places {}
  set fixed {}
  foreach place $candidates {
    if {![within $place $box]} continue
    if {$place in $placed} {
      lappend fixed $place
    } elseif {[clear_of $place $placed $width_um]} {
      lappend places $place
    }
  }
  if {[llength $places] < [llength $keys]} {
    utl::error FLW 63 "spare region $region has [llength $places] free places for [llength $keys] groups"
  }
  foreach key $keys place [spread $places [llength $keys] $fixed $width_um] {
    lassign $place x_um y_um x y orientation
    set tie ""
    foreach member [dict get $groups $key] {
      lassign $member name cell
      set inst [odb::dbInst_create $block [$db findMaster $cell] $name]
      if {$inst eq "NULL"} {
        utl::error FLW 64 "spare $name can't be made"
      }
      $inst setOrient $orientation
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      incr x [[$inst getMaster] getWidth]

      # inputs on the group's tie cell, outputs free
      # The flop's clock pin is tied as well, so the tree builder never reaches it. A spare
      # flop on the clock net under dont_touch stops the tree builder (ODB-0370).
      if {[string match TIE* $cell]} {
        set tie [odb::dbNet_create $block ${name}_low]
        [$inst findITerm L] connect $tie
      } elseif {$tie eq ""} {
        utl::error FLW 65 "spare group $key does not start with its tie cell"
      } else {
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} {
            $iterm connect $tie
          }
        }
      }
      $inst setDoNotTouch 1
    }

    # Repair would otherwise split the tie net or drop cells that drive nothing.
    $tie setDoNotTouch 1
    lappend placed $place
    puts $report [format "%-10s %3d %8.3f %8.3f" $region [lindex $key 1] $x_um $y_um]
  }
  puts "spares: [llength $keys] groups in $region ($box)"
}
close $report
global_connect
