foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# cells, macros and pins without the supply grid, which would hide them, or with
# PICTURE_HIGHLIGHT the cells alone and those that match it highlighted
set view {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  if {[info exists ::env(PICTURE_HIGHLIGHT)]} {
    select -type Inst -name $::env(PICTURE_HIGHLIGHT) -highlight 0
    gui::clear_selections
  } else {
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Nets/*" visible true
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Shape Types/*" visible true
    gui::set_display_controls "Misc/Instances/Names" visible true
  }
  gui::fit
  save_image -width $::env(PICTURE_WIDTH) $::env(PICTURE_PNG)
}
gui::show $view false
