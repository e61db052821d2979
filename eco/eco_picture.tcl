read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)
source $::env(ECO_PATCH)
set block [ord::get_db_block]

# the added cells highlighted, and the registers that they feed
set x_min 1e9
set y_min 1e9
set x_max -1e9
set y_max -1e9
set highlighted 0
set wanted {}
foreach entry $eco_added {
  dict set wanted [lindex $entry 0] 2
}
foreach entry $eco_rewired {
  dict set wanted [lindex $entry 0] 4
}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {![dict exists $wanted $name]} continue
  gui::highlight_inst [$inst getName] [dict get $wanted $name]
  set box [$inst getBBox]
  set x_min [expr {min($x_min, [$box xMin])}]
  set y_min [expr {min($y_min, [$box yMin])}]
  set x_max [expr {max($x_max, [$box xMax])}]
  set y_max [expr {max($y_max, [$box yMax])}]
  incr highlighted
}
if {$highlighted != [dict size $wanted]} {
  error "eco_picture: $highlighted of [dict size $wanted] cells of the patch are in the DEF"
}
puts "eco_picture: $highlighted cells highlighted"

gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Shape Types/Routing/Segments" visible false
gui::set_display_controls "Shape Types/Routing/Vias" visible false
gui::set_display_controls "Misc/Instances/Pins" visible false
set margin [expr {4 * [$block getDbUnitsPerMicron]}]
set area [lmap coordinate [list [expr {$x_min - $margin}] [expr {$y_min - $margin}] \
  [expr {$x_max + $margin}] [expr {$y_max + $margin}]] {ord::dbu_to_microns $coordinate}]
save_image -area $area -width 900 $::env(PICTURE)
