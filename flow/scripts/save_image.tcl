# Layout picture of a placed level

foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Misc/Instances/names" visible false
save_image -resolution [expr { [info exists ::env(RESOLUTION)] ? $::env(RESOLUTION) : 0.25 }] $::env(IMAGE)
