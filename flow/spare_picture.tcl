# Routed layout with the spare islands highlighted: SPARE_DEF and SPARE_PNG in
# the environment. A release that wires spares into the logic gives them in
# SPARE_USED and the nets that it laid in SPARE_NETS, which are marked too.

source flow/settings.tcl
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_def $::env(SPARE_DEF)
select -type Inst -name spare_* -highlight 0

# Used spares and laid nets, one name a line. The offscreen window stays open
# after an error, so a fault ends the session instead.
proc stop {message} {
  puts "Error: $message"
  exit 1
}
proc names_in {file} {
  set in [open $file]
  set names {}
  foreach line [split [read $in] \n] {
    if {![string match #* $line] && [string trim $line] ne ""} {
      lappend names [string trim $line]
    }
  }
  close $in
  if {![llength $names]} {
    stop "no name in $file"
  }
  return $names
}

# A used spare is a cell or two wide at the picture's scale, so each island
# that gave spares also gets a label with its name and their count.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
if {[info exists ::env(SPARE_USED)]} {
  foreach name [names_in $::env(SPARE_NETS)] {
    if {[select -type Net -name $name -highlight 1] != 1} {
      stop "no net $name in $::env(SPARE_DEF)"
    }
  }
  set used {}
  foreach name [names_in $::env(SPARE_USED)] {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![regexp {^spare_((?:ch)?\d+_\d+)_} $name -> island]} {
      stop "no spare $name in $::env(SPARE_DEF)"
    }
    select -type Inst -name $name -highlight 2
    set box [$inst getBBox]
    dict lappend used $island [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  }
  # Labels of neighbouring islands go above and below in turn
  set side 1
  foreach island [lsort -dictionary [dict keys $used]] {
    set places [dict get $used $island]
    set x [expr {[tcl::mathop::+ {*}[lmap place $places {lindex $place 0}]] / [llength $places]}]
    set y [expr {[tcl::mathop::+ {*}[lmap place $places {lindex $place 1}]] / [llength $places]}]
    add_label -position [list $x [expr {$y + 6.0 * $side}]] -anchor center -color white -size 9 "$island ([llength $places])"
    set side [expr {-$side}]
  }
}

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
set die [$block getDieArea]
save_image -area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]] -width 560 \
  {*}$options $::env(SPARE_PNG)
exit
