# Close-up of ECO 1's new cells, highlighted on the routed layout: ECO_DEF,
# ECO_CHANGES (the patch stage's list) and ECO_PNG in the environment

source flow/settings.tcl
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_def $::env(ECO_DEF)

# The area around the new cells of the table, where nearly all of them stand
set xs {}
set ys {}
set in [open $::env(ECO_CHANGES)]
foreach line [split [read $in] \n] {
  if {[lindex $line 0] ne "added"} continue
  lassign $line _ name master x y
  if {[string match u_table.* $name]} {
    lappend xs $x
    lappend ys $y
  }
  select -type Inst -name [string map {[ \\[ ] \\]} $name] -highlight 0
}
close $in
set xs [lsort -real $xs]
set ys [lsort -real $ys]
set count [llength $xs]
set area [list [expr {[lindex $xs [expr {$count / 50}]] - 5}] [expr {[lindex $ys [expr {$count / 50}]] - 5}] \
              [expr {[lindex $xs end-[expr {$count / 50}]] + 5}] [expr {[lindex $ys end-[expr {$count / 50}]] + 5}]]
save_image -area $area -width 560 \
  -display_option {Layers/M1 false} -display_option {Layers/M2 false} -display_option {Layers/M3 false} \
  -display_option {Layers/M4 false} -display_option {Layers/M5 false} -display_option {Layers/M6 false} \
  -display_option {Layers/M7 false} -display_option {{Instances/Physical/Fill cell} false} \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} -display_option {Nets/Signal false} \
  -display_option {Nets/Clock false} $::env(ECO_PNG)
exit
