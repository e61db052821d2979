# the ECO's layout: spares used by role, the rewired nets, F7's cells dimmed
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

set block [ord::get_db_block]
set die [$block getDieArea]
set die_x [ord::dbu_to_microns [$die xMax]]
set die_y [ord::dbu_to_microns [$die yMax]]
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Shape Types/Routing/Segments" visible false
gui::set_display_controls "Shape Types/Routing/Vias" visible false
gui::set_display_controls "Misc/Instances/Names" visible false
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/StdCells/*" visible false

# rewired nets, drawn with their routes
foreach name [split [string trim [read [open $::env(PICTURE_NETS)]]] "\n"] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco_picture: net $name is not in the layout"
  }
  gui::highlight_net $name 1
}

# spares used: registers, their copies, logic, repeaters and hold delays
set colors {register 4 copy 3 logic 0 repeater 7 delay 2}
set used_file [open $::env(PICTURE_SPARES)]
foreach line [split [string trim [read $used_file]] "\n"] {
  if {[string match "#*" $line] || [string match "name\t*" $line]} continue
  lassign [split $line "\t"] name cell use
  if {[$block findInst $name] eq "NULL"} {
    error "eco_picture: spare $name is not in the layout"
  }
  switch -glob -- $use {
    "flop *" {set kind register}
    "copy *" {set kind copy}
    "hold delay*" {set kind delay}
    "*repeat*" - "*tree*" - "haul*" - "scan *" {set kind repeater}
    default {set kind logic}
  }
  gui::highlight_inst $name [dict get $colors $kind]
}
close $used_file

set x 0
foreach {label color} {"register" red "copy" magenta "logic" green "repeater" blue "hold delay" cyan "rewired nets" yellow} {
  add_label -position [list $x [expr {$die_y + 3}]] -anchor "bottom left" -color $color -size 14 $label
  set x [expr {$x + 27}]
}
set area [list -3 -3 [expr {$die_x + 3}] [expr {$die_y + 9}]]
save_image -area $area -width 1100 $::env(PICTURE)

# the north-east quarter, where the register homes near the ring node and the
# hauls toward the copies lie, at four times the scale
set zoom [list [expr {0.55 * $die_x}] [expr {0.45 * $die_y}] [expr {$die_x + 1}] [expr {$die_y + 1}]]
save_image -area $zoom -width 1100 [file rootname $::env(PICTURE)]_ne.png
