# Spare map in the layout tool (make check-spares): SPARE_DATABASE,
# SPARE_ISLANDS, SPARE_CHAINS and SPARE_LIST in the environment. A release
# that wires spares into the logic names them in SPARE_USED, and the cells
# beyond the reach are then listed in SPARE_BEYOND instead of failing.

source flow/settings.tcl
source flow/spare_settings.tcl
read_db $::env(SPARE_DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set failures {}
proc fail {message} {
  lappend ::failures $message
  if {[llength $::failures] <= 20} {
    puts "spare FAIL: $message"
  }
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

# Islands that the spare stage wrote, with their cell counts (tie included)
set planned {}
set in [open $::env(SPARE_ISLANDS)]
foreach line [split [read $in] \n] {
  if {[string match #* $line] || [string trim $line] eq ""} continue
  if {[llength $line] != 10 || ![string is integer -strict [lindex $line end]]} {
    error "unparsed line of $::env(SPARE_ISLANDS): $line"
  }
  dict set planned [lindex $line 0] [lindex $line end]
}
close $in
if {[dict size $planned] == 0} {
  error "no island in $::env(SPARE_ISLANDS)"
}

# Flops on the scan chains
set chained {}
set in [open $::env(SPARE_CHAINS)]
foreach line [split [read $in] \n] {
  if {[string match "  *" $line]} {
    dict set chained [string trim $line] 1
  }
}
close $in
if {[dict size $chained] == 0} {
  error "no flop in $::env(SPARE_CHAINS)"
}

# Spares wired into the logic
set used {}
if {[info exists ::env(SPARE_USED)]} {
  set in [open $::env(SPARE_USED)]
  foreach line [split [read $in] \n] {
    if {[string match #* $line] || [string trim $line] eq ""} continue
    if {[llength $line] != 1 || ![string match spare_* $line]} {
      error "unparsed line of $::env(SPARE_USED): $line"
    }
    if {[$block findInst $line] eq "NULL"} {
      error "$::env(SPARE_USED) names $line, which is not in $::env(SPARE_DATABASE)"
    }
    if {[dict exists $used $line]} {
      error "$::env(SPARE_USED) names $line twice"
    }
    dict set used $line 1
  }
  close $in
  if {[dict size $used] == 0} {
    error "no spare named in $::env(SPARE_USED)"
  }
  foreach lib $slow_libs {
    read_liberty $lib
  }
}

# Spares by structure
# A spare_ cell is a spare when every input is on its island's tie net, which
# the island's tie cell alone drives, and its output has no load. A flop's
# clock is one of those inputs, so a spare flop is on no clock net.
proc drivers_of {net} {
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    }
  }
  return $drivers
}

proc loads_of {net} {
  expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}
}

# Signal pins of a cell: name, direction and net, NULL where open
proc signal_pins {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ni {POWER GROUND}} {
      lappend pins [list [$mterm getName] [$mterm getIoType] [$iterm getNet]]
    }
  }
  return $pins
}

proc tie_value {net} {
  foreach driver [drivers_of $net] {
    switch [[$driver getMaster] getType] {
      CORE_TIELOW {return 0}
      CORE_TIEHIGH {return 1}
    }
  }
  return ""
}

# Output function of a gate from its Liberty, as a Tcl expression over the
# array value
proc gate_function {master pin} {
  set cell [sta::find_liberty_cell $master]
  if {$cell eq "NULL" || $cell eq ""} {
    error "no Liberty cell $master"
  }
  set ports [$cell liberty_port_iterator]
  set function ""
  while {[$ports has_next]} {
    set port [$ports next]
    if {[$port name] eq $pin} {
      set function [$port function]
    }
  }
  $ports finish
  if {$function eq "" || ![regexp {^[A-Za-z0-9_!*+^() ]+$} $function]} {
    error "no function of $master/$pin that this check reads: '$function'"
  }
  string map {* " && " + " || "} [regsub -all {[A-Za-z_][A-Za-z0-9_]*} $function {$::value(&)}]
}

# Faults of a used spare. An input may stay on a tie net only where the
# function still depends on every other input with it held, as a NOR2 with
# one input low is an inverter. A flop keeps no tied input. The inputs held
# are reported.
proc used_faults {inst} {
  set faults {}
  set logic {}
  set held {}
  set output ""
  foreach entry [signal_pins $inst] {
    lassign $entry pin direction net
    if {$direction eq "INPUT"} {
      if {$net eq "NULL"} {
        lappend faults "input $pin open"
      } elseif {[tie_value $net] ne ""} {
        dict set held $pin [tie_value $net]
      } else {
        lappend logic $pin
      }
    } elseif {$net eq "NULL" || [loads_of $net] == 0} {
      lappend faults "output $pin drives no load"
    } else {
      set output [list $pin [loads_of $net] [$net getName]]
    }
  }
  set master [$inst getMaster]
  if {[$master isSequential]} {
    dict for {pin level} $held {
      lappend faults "flop input $pin held at $level"
    }
    if {![dict exists $::chained [$inst getName]]} {
      lappend faults "flop on no scan chain"
    }
  } elseif {$output ne "" && [dict size $held]} {
    set expression [gate_function [$master getName] [lindex $output 0]]
    dict for {pin level} $held {
      set ::value($pin) $level
    }
    foreach pin $logic {
      set others [lsearch -all -inline -exact -not $logic $pin]
      set depends 0
      for {set code 0} {$code < (1 << [llength $others])} {incr code} {
        set bit 0
        foreach other $others {
          set ::value($other) [expr {($code >> $bit) & 1}]
          incr bit
        }
        set ::value($pin) 0
        set low [expr $expression]
        set ::value($pin) 1
        if {[expr $expression] != $low} {
          set depends 1
          break
        }
      }
      if {!$depends} {
        lappend faults "output does not follow input $pin with [join [dict keys $held] {, }] held"
      }
    }
    if {![llength $logic]} {
      lappend faults "every input held"
    }
  }
  set notes [list "inputs on logic: [expr {[llength $logic] ? [join $logic {, }] : {none}}]"]
  if {[dict size $held]} {
    lappend notes "held: [join [lmap {pin level} $held {format %s=%s $pin $level}] {, }]"
  }
  if {$output ne ""} {
    lappend notes [format "%s drives %d loads on %s" {*}$output]
  }
  puts "spare used: [$inst getName] ([$master getName]) [join $notes {; }]"
  list $faults [dict size $held]
}

set spares {}
set ties 0
set used_by_island {}
set held_inputs 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} continue
  if {![regexp {^spare_((?:ch)?\d+_\d+)_(\w+)$} $name -> island item]} {
    fail "$name: name holds no island"
    continue
  }
  set master [$inst getMaster]
  if {[$master getType] in {CORE_TIELOW CORE_TIEHIGH}} {
    if {![dict exists $planned $island]} {
      fail "$name: tie cell outside the islands of the spare stage"
    }
    incr ties
    continue
  }

  # The tie net: driven by one tie-low cell of the same island alone
  set faults {}
  set tie [$block findNet spare_${island}_tie]
  if {$tie eq "NULL"} {
    lappend faults "no tie net spare_${island}_tie"
  } else {
    set drivers [drivers_of $tie]
    set driver [lindex $drivers 0]
    if {[llength $drivers] != 1 || [[$driver getMaster] getType] ne "CORE_TIELOW" ||
        ![string match spare_${island}_* [$driver getName]]} {
      lappend faults "tie net spare_${island}_tie not driven by a tie-low cell of its island alone"
    }
  }
  if {[dict exists $used $name]} {
    lassign [used_faults $inst] wiring held
    if {[llength $wiring]} {
      fail "$name ([$master getName]) is not wholly in the logic: [join $wiring {, }]"
    }
    incr held_inputs $held
    dict incr used_by_island $island
    continue
  }
  foreach entry [signal_pins $inst] {
    lassign $entry pin direction net
    if {$direction eq "INPUT"} {
      if {$net eq "NULL"} {
        lappend faults "input $pin open"
      } elseif {$net ne $tie} {
        lappend faults "input $pin on [$net getName]"
      }
    } elseif {$net ne "NULL" && [loads_of $net] > 0} {
      lappend faults "output $pin drives [loads_of $net] loads on [$net getName]"
    }
  }
  if {[$master isSequential] && [dict exists $chained $name]} {
    lappend faults "flop on a scan chain"
  }
  if {[llength $faults]} {
    fail "$name ([$master getName]) is not a spare: [join $faults {, }]"
    continue
  }
  lappend spares [list $name [$master getName] $island]
}

# Spares against the islands written
set found {}
foreach spare $spares {
  dict incr found [lindex $spare 2]
}
set expected 0
dict for {island cells} $planned {
  incr expected [expr {$cells - 1}]
  set count [expr {[dict exists $found $island] ? [dict get $found $island] : 0}]
  set taken [expr {[dict exists $used_by_island $island] ? [dict get $used_by_island $island] : 0}]
  if {$count + $taken != $cells - 1} {
    fail "island $island: $count spares by structure and $taken used, [expr {$cells - 1}] placed by the spare stage"
  }
}
dict for {island count} [dict merge $found $used_by_island] {
  if {![dict exists $planned $island]} {
    fail "island $island: $count spares, not an island of the spare stage"
  }
}
if {[dict size $used]} {
  puts "spare used: [dict size $used] spares in the logic, inputs held on a tie net: $held_inputs"
}
if {$ties != [dict size $planned]} {
  fail "$ties tie cells on [dict size $planned] islands"
}
set flops 0
foreach spare $spares {
  if {[[[ord::get_db] findMaster [lindex $spare 1]] isSequential]} {
    incr flops
  }
}
puts [format "spare count: %d spares by structure (%d flops) and %d tie cells on %d islands, %d spares placed by the spare stage on %d islands" \
        [llength $spares] $flops $ties [dict size $found] $expected [dict size $planned]]

# Spare list for the scan and clock checks
# It is written only where the structure and the count hold, and the reach
# below does not change it.
if {[llength $failures]} {
  error "spare map failed: [llength $failures] faults of structure or count, no spare list written"
}
set out [open $::env(SPARE_LIST) w]
puts $out "# spares by structure, written by scripts/check_spares.tcl from $::env(SPARE_DATABASE): name, master, island"
foreach spare $spares {
  puts $out [join $spare " "]
}
close $out

# Channels: the rows between two SRAMs that face each other across a gap
# that no placement blockage covers
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend srams [$inst getBBox]
  }
}
set channels {}
foreach west $srams {
  set east ""
  foreach other $srams {
    if {[$other yMin] == [$west yMin] && [$other xMin] >= [$west xMax] &&
        ($east eq "" || [$other xMin] < [$east xMin])} {
      set east $other
    }
  }
  if {$east eq ""} continue
  set middle_x [expr {([$west xMax] + [$east xMin]) / 2}]
  set middle_y [expr {([$west yMin] + [$west yMax]) / 2}]
  set blocked 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {$middle_x >= [$box xMin] && $middle_x <= [$box xMax] && $middle_y >= [$box yMin] && $middle_y <= [$box yMax]} {
      set blocked 1
    }
  }
  if {!$blocked} {
    lappend channels [list [expr {[$west xMax] / double($dbu)}] [expr {[$west yMin] / double($dbu)}] \
                        [expr {[$east xMin] / double($dbu)}] [expr {[$west yMax] / double($dbu)}]]
  }
}

# Standard cells
# Fill and taps are left out; every other placed core cell counts, the spares
# and tie cells included.
set cells {}
set left_out {}
foreach inst [$block getInsts] {
  set type [[$inst getMaster] getType]
  if {$type ni {CORE CORE_TIELOW CORE_TIEHIGH}} {
    dict incr left_out $type
    continue
  }
  if {![$inst isPlaced]} {
    fail "[$inst getName] is not placed"
    continue
  }
  lassign [centre $inst] x y
  set in_channel 0
  foreach channel $channels {
    lassign $channel x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      set in_channel 1
    }
  }
  lappend cells [list [$inst getName] $x $y $in_channel]
}
puts [format "spare reach: %d standard cells, %d of them in %d channels; left out: %s" [llength $cells] \
        [llength [lsearch -all -index 3 $cells 1]] [llength $channels] $left_out]

# Reach by kind, straight from cell centre to spare centre. A kind is the
# cell's function whatever its drive, since the register banks hold NAND2 and
# NOR2 of drive x1 where the other islands hold xp5 and xp33.
set places {}
foreach spare $spares {
  lassign $spare name master
  regsub {x[0-9p]+f?_ASAP7_75t_[A-Z]+$} $master {} kind
  dict lappend places $kind [list $name {*}[centre [$block findInst $name]]]
}
# Where spares are used, the reach of those left is reported for the next
# change, and a cell beyond it is listed rather than failed.
set rows {}
set beyond {}
set miss [expr {[dict size $used] ? "MISS" : "FAIL"}]
foreach name [dict keys $used] {
  regsub {x[0-9p]+f?_ASAP7_75t_[A-Z]+$} [[[$block findInst $name] getMaster] getName] {} kind
  if {![dict exists $places $kind]} {
    lappend rows [format "reach %-22s %6d %-9s %7s %7.2f %5s  %-4s none left" $kind 0 all - $spare_reach - $miss]
    lappend beyond "$kind - - - - none left"
    dict set places $kind {}
  }
}
dict for {master kind} $places {
  if {![llength $kind]} continue
  set worst {all {0.0 - -} channels {0.0 - -}}
  set over {all 0 channels 0}
  foreach cell $cells {
    lassign $cell name x y in_channel
    set best ""
    foreach place $kind {
      set distance [expr {hypot([lindex $place 1] - $x, [lindex $place 2] - $y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance [format "%s (%.1f, %.1f)" $name $x $y] [lindex $place 0]]
      }
    }
    if {[lindex $best 0] > $spare_reach} {
      lappend beyond [format "%s %s %.3f %.3f %.2f %s" $master $name $x $y [lindex $best 0] [lindex $best 2]]
    }
    foreach group [expr {$in_channel ? {all channels} : {all}}] {
      if {[lindex $best 0] > $spare_reach} {
        dict incr over $group
      }
      if {[lindex $best 0] > [lindex [dict get $worst $group] 0]} {
        dict set worst $group $best
      }
    }
  }
  foreach group {all channels} {
    lassign [dict get $worst $group] distance cell spare
    set verdict [expr {$distance <= $spare_reach ? "ok" : $miss}]
    lappend rows [format "reach %-22s %6d %-9s %7.2f %7.2f %5d  %-4s %s from %s" $master [llength $kind] $group \
                    $distance $spare_reach [dict get $over $group] $verdict $cell $spare]
    if {$verdict eq "FAIL"} {
      fail [format "%s: %d cells over the reach of %.1f um, farthest %s at %.2f um from %s" $master \
              [dict get $over $group] $spare_reach $cell $distance $spare]
    }
  }
}
puts [format "reach %-22s %6s %-9s %7s %7s %5s  %-4s %s" "kind" "spares" "cells" "um" "limit" "over" "" "farthest cell from its nearest spare"]
foreach line $rows {
  puts $line
}

if {[llength $failures]} {
  error "spare map failed: [llength $failures] faults"
}
if {![dict size $used]} {
  puts "spare map: [llength $spares] spares of [dict size $places] kinds on [dict size $found] islands, every standard cell within $spare_reach um of each kind"
} else {
  # Cells beyond the reach, the base for the next change
  set out [open $::env(SPARE_BEYOND) w]
  puts $out "# cells beyond $spare_reach um of the nearest spare left of a kind, written by scripts/check_spares.tcl from $::env(SPARE_DATABASE): kind, cell, centre x y (um), distance (um), nearest spare"
  foreach line $beyond {
    puts $out $line
  }
  close $out
  set kinds_missed [lsort -unique [lmap line $beyond {lindex $line 0}]]
  if {[llength $beyond]} {
    set reach "[llength $beyond] cells beyond $spare_reach um in [llength $kinds_missed] kinds ([join $kinds_missed {, }]), listed in $::env(SPARE_BEYOND)"
  } else {
    set reach "every standard cell within $spare_reach um of each kind"
  }
  puts "spare map: [llength $spares] spares of [dict size $places] kinds on [dict size $found] islands tied and open, [dict size $used] used spares wholly in the logic (inputs held on a tie net: $held_inputs); reach: $reach"
}
