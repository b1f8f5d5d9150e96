# Routed layout of release 1.3 with the spare islands highlighted: SPARE_DEF and
# SPARE_PNG in the environment

source flow/settings.tcl
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_def $::env(SPARE_DEF)
select -type Inst -name spare_* -highlight 0

# Cells and macros only, without wires and fill, so that the islands show
set hidden {{Instances/Physical/Fill cell} Nets/Power Nets/Ground Nets/Signal Nets/Clock}
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  lappend hidden Layers/$layer
}
set options {}
foreach item $hidden {
  lappend options -display_option [list $item false]
}

# The whole die, given as an area because the offscreen window has no size
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
save_image -area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]] -width 560 \
  {*}$options $::env(SPARE_PNG)
exit
