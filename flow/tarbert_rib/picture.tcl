# a picture of a placed or routed level from its DEF, with the cell density over it
foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# display controls act only in a window, here a hidden one
gui::show {
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Heat Maps/Placement Density" visible true
  save_image -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_PNG)
} false
