# Routed layout picture: LAYOUT_DEF and LAYOUT_PNG in the environment

source flow/settings.tcl
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)
save_image -width 560 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(LAYOUT_PNG)
exit
