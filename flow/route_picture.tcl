read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

set die [[ord::get_db_block] getDieArea]
set area [lmap coordinate [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {
  ord::dbu_to_microns $coordinate
}]
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false

# global-route congestion, with the flow's layer settings
if {$::env(PICTURE_KIND) eq "congestion"} {
  source $::env(DESIGN_DIR)/route_global.tcl
  global_route
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/Macro" visible true
  gui::set_display_controls "Heat Maps/Routing Congestion" visible true
  gui::set_heatmap Routing ShowLegend 1
  gui::set_heatmap Routing rebuild
}

# macros, cell rows and ports only, for the README: no signal routing, macros
# labelled, ports marked with the cells on their nets highlighted
if {$::env(PICTURE_KIND) eq "overview"} {
  set block [ord::get_db_block]
  gui::set_display_controls "Shape Types/Routing/Segments" visible false
  gui::set_display_controls "Shape Types/Routing/Vias" visible false
  gui::set_display_controls "Misc/Instances/Names" visible false
  gui::set_display_controls "Misc/Instances/Blockages" visible false
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Layers/M4" visible true
  gui::set_display_controls "Layers/M5" visible true

  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {way\[(\d)\]} $name match way]} {
      set label "W$way"
    } else {
      regexp {^u_([a-z]+)} $name match unit
      set label [dict get {lru LRU fetch {FQ copy} prefetch {PF copy}} $unit]
    }
    set box [$inst getBBox]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    add_label -position [list $x $y] -anchor center -color white -size 16 $label
  }

  # port groups by name prefix, labelled outside the die at their mean position
  set die_x [ord::dbu_to_microns [$die xMax]]
  set die_y [ord::dbu_to_microns [$die yMax]]
  set port_groups {test scan mbist {clk, rst, bist} bist {clk, rst, bist} rst {clk, rst, bist} clk {clk, rst, bist}}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    foreach iterm [$net getITerms] {
      gui::highlight_inst [[$iterm getInst] getName] 3
    }
    regexp {^[a-z]+} [$bterm getName] group
    if {[dict exists $port_groups $group]} {
      set group [dict get $port_groups $group]
    }
    lassign [$bterm getFirstPinLocation] found x y
    lappend port_pins($group) [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  }
  foreach group [array names port_pins] {
    set sum_x 0.0
    set sum_y 0.0
    foreach pin $port_pins($group) {
      set sum_x [expr {$sum_x + [lindex $pin 0]}]
      set sum_y [expr {$sum_y + [lindex $pin 1]}]
    }
    set x [expr {$sum_x / [llength $port_pins($group)]}]
    set y [expr {$sum_y / [llength $port_pins($group)]}]
    if {$x < 1} {
      add_label -position [list -3 $y] -anchor "right center" -color yellow -size 14 $group
    } elseif {$x > $die_x - 1} {
      add_label -position [list [expr {$die_x + 3}] $y] -anchor "left center" -color yellow -size 14 $group
    } else {
      add_label -position [list $x [expr {$die_y + 3}]] -anchor "bottom center" -color yellow -size 14 $group
    }
  }
  set area [list -16 -3 [expr {$die_x + 16}] [expr {$die_y + 9}]]
  save_image -area $area -width 1100 $::env(PICTURE)
  return
}

# spare cells over the macros and cell rows, each group marked by its region
if {$::env(PICTURE_KIND) eq "spares"} {
  set block [ord::get_db_block]
  gui::set_display_controls "Shape Types/Routing/Segments" visible false
  gui::set_display_controls "Shape Types/Routing/Vias" visible false
  gui::set_display_controls "Misc/Instances/Names" visible false
  gui::set_display_controls "Layers/*" visible false

  set colors {core 0 prefetch 2 update 3 queue 7}
  set spare_file [open $::env(DESIGN_DIR)/spares.tsv]
  foreach line [lrange [split [string trim [read $spare_file]] "\n"] 1 end] {
    lassign [split $line "\t"] name cell region group
    if {[$block findInst $name] eq "NULL"} {
      error "route_picture: spare $name is not in the layout"
    }
    gui::highlight_inst $name [dict get $colors $region]
  }
  close $spare_file

  set die_x [ord::dbu_to_microns [$die xMax]]
  set die_y [ord::dbu_to_microns [$die yMax]]
  set x 0
  foreach {label color} {"spread" green "prefetcher" cyan "update path" magenta "queue control" blue} {
    add_label -position [list $x [expr {$die_y + 3}]] -anchor "bottom left" -color $color -size 14 $label
    set x [expr {$x + 40}]
  }
  set area [list -3 -3 [expr {$die_x + 3}] [expr {$die_y + 9}]]
  save_image -area $area -width 1100 $::env(PICTURE)
  return
}

save_image -area $area -width 640 $::env(PICTURE)
