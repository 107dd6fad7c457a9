# Picture of a placed layout, drawn offscreen

foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# Cells, macros and pins, without the supply grid
proc draw {} {
  gui::fit
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Instances/Names" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  save_image -width $::env(IMAGE_WIDTH) $::env(IMAGE_PNG)
}
gui::show draw false
