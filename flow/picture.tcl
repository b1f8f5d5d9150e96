# Layout picture from a DEF: openroad -gui -no_init flow/picture.tcl, with DEF and PNG in the environment

source flow/settings.tcl
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)
save_image -width 800 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} -display_option {{Heat Maps/Placement Density} true} \
  -display_option {Layers/M2 false} -display_option {Layers/M3 false} \
  -display_option {Layers/M5 false} -display_option {Layers/M6 false} -display_option {Layers/M7 false} \
  $::env(PICTURE_PNG)
exit
