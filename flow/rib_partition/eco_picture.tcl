# the ECO's new gates highlighted in a window of the routed partition around them
foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

set block [ord::get_db_block]
set units [$block getDefUnits]
set x_min 1e12
set y_min 1e12
set x_max -1e12
set y_max -1e12
foreach inst [$block getInsts] {
  if {[string match eco1_* [$inst getName]]} {
    set box [$inst getBBox]
    set x_min [expr {min($x_min, [$box xMin])}]
    set y_min [expr {min($y_min, [$box yMin])}]
    set x_max [expr {max($x_max, [$box xMax])}]
    set y_max [expr {max($y_max, [$box yMax])}]
  }
}
if {$x_min > $x_max} {
  utl::error FLW 940 "no gate of the new cone in $::env(PICTURE_DEF)"
}
set margin [expr {$::env(PICTURE_MARGIN) * $units}]
set area [lmap value [list [expr {$x_min - $margin}] [expr {$y_min - $margin}] [expr {$x_max + $margin}] [expr {$y_max + $margin}]] {
  expr {$value / double($units)}
}]

gui::show {
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Nets/Signal" visible false
  gui::set_display_controls "Nets/Clock" visible false
  gui::set_display_controls "Instances/Physical/Fill cell" visible false
  select -type Inst -name eco1_* -highlight 0
  save_image -area $area -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_PNG)
} false
