# Layout picture from a DEF: openroad -gui -no_init flow/picture.tcl, with DEF and PNG in the environment

source flow/settings.tcl
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Misc/Instances/*" visible true
save_image -width 800 $::env(PICTURE_PNG)
exit
