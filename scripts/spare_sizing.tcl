# Sizing of the spare-cell mix: one case of eco/sizing mapped onto the
# islands and timed at one corner, run through the layout tool

source flow/settings.tcl
source flow/routed.tcl
set_thread_count 4

# Spare cells of release 1.3, for a base that has none
if {[info exists ::env(SIZING_LIST_SPARES)]} {
  read_db $::env(SIZING_LIST_SPARES)
  set out [open $::env(SIZING_SPARES) w]
  puts $out "# spare cells of release 1.3, written by scripts/spare_sizing.tcl: name, master, x y (database units), orientation"
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]]} {
      puts $out "[$inst getName] [[$inst getMaster] getName] [join [$inst getLocation]] [$inst getOrient]"
    }
  }
  close $out
  exit
}

set corner [string toupper $::env(SIZING_CORNER)]
set reach $::env(SIZING_REACH)
set out_prefix $::env(SIZING_OUT)
foreach lib [dict get [dict create SS $slow_libs FF $fast_libs] $corner] {
  read_liberty $lib
}
read_db $::env(SIZING_BASE_DB)
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  expr {$value / double($::dbu)}
}

proc pin_place {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  list $x $y
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Islands
# A database without spare cells (release 1.0) gets release 1.3's islands at
# their places, each input on its island's tie net, as the spare stage leaves them.
set spare_count 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    incr spare_count
  }
}
if {$spare_count == 0} {
  set in [open $::env(SIZING_SPARES)]
  foreach line [split [read $in] \n] {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    lassign $line name master_name x y orient
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "sizing: no master $master_name for $name"
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    regexp {^(spare_.+)_[a-z]+[0-9]*$} $name -> island
    set net [$block findNet ${island}_tie]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block ${island}_tie]
    }
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} continue
      if {[string match TIE* $master_name] ? [$mterm getIoType] eq "OUTPUT" : [$mterm getIoType] eq "INPUT"} {
        $iterm connect $net
      }
    }
    incr spare_count
  }
  close $in
  puts "sizing: $spare_count spare cells created at release 1.3's places"
}

# A spare is free while every input is on its island's tie net and its
# output has no load
set free {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^spare_(.+)_([a-z]+)[0-9]+$} $name -> island kind] || $kind eq "tie"} continue
  set tied 1
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    if {[$mterm getIoType] eq "INPUT"} {
      if {$net eq "NULL" || [$net getName] ne "spare_${island}_tie"} {
        set tied 0
      }
    } elseif {$net ne "NULL" && [llength [$net getITerms]] > 1} {
      set tied 0
    }
  }
  if {$tied} {
    dict lappend free $kind $inst
  }
}
puts "sizing: free spares [join [lmap {kind insts} $free {string cat $kind " " [llength $insts]}] {, }]"

# Case
set pin_order {
  sdfh {D} nand {A B} nor {A B} inv {A} aoi {A1 A2 B1 B2} oai {A1 A2 B1 B2} xor {A B} buf {A}
}
set gates {}
set cuts {}
set in [open $::env(SIZING_CASE)]
foreach line [split [read $in] \n] {
  set line [string trim [lindex [split $line #] 0]]
  if {$line eq ""} continue
  if {[lindex $line 0] eq "cut"} {
    lappend cuts [lrange $line 1 3]
    continue
  }
  set inputs {}
  set options {}
  foreach word [lrange $line 3 end] {
    if {[regexp {^([a-z]+)=(.+)$} $word -> key value]} {
      dict set options $key $value
    } else {
      lappend inputs $word
    }
  }
  set kind [lindex $line 1]
  if {![dict exists $pin_order $kind] || [llength $inputs] != [llength [dict get $pin_order $kind]]} {
    error "sizing: unparsed gate line: $line"
  }
  lappend gates [dict create name [lindex $line 0] kind $kind output [lindex $line 2] inputs $inputs options $options]
}
close $in

# Timing on parasitics estimated from placement, before and after the
# constraints as the routed stages read them
proc estimate_timing {} {
  source $::rc_script
  estimate_parasitics -placement
  set ::SIGNOFF_MODE func
  set ::clock_tree_built 1
  read_sdc $::sdc_file
  estimate_parasitics -placement
  time_inputs_alone
}

# Without the change: slack of the pins that the case cuts in at
if {[info exists ::env(SIZING_BEFORE)]} {
  estimate_timing
  set side [expr {$corner eq "SS" ? "max" : "min"}]
  set out [open $out_prefix.before.$corner.tsv w]
  puts $out "# pins that the case cuts in at, without the change, at $corner, written by scripts/spare_sizing.tcl: pin, worst $side slack (ps)"
  foreach cut $cuts {
    lassign $cut cell pin net
    set value [get_property [get_pins -quiet $cell/$pin] slack_$side]
    puts $out [format "%s/%s\t%.1f" $cell $pin $value]
  }
  close $out
  puts [format "sizing %s before: worst setup %.1f ps, worst hold %.1f ps over the design" $corner \
          [worst_slack -max] [worst_slack -min]]
  exit
}

# Places that a gate must serve: the driver of each existing net that it
# reads, the pins that a cut moves onto its output, and the gates of the
# case that it connects to once they are placed
set cut_pins {}
foreach cut $cuts {
  lassign $cut cell pin net
  set inst [$block findInst $cell]
  if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL"} {
    error "sizing: no pin $cell/$pin to cut"
  }
  dict lappend cut_pins $net [$inst findITerm $pin]
}
set produced {}
foreach gate $gates {
  dict set produced [dict get $gate output] [dict get $gate name]
}
proc existing_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "sizing: the case reads a net $name that the database lacks"
  }
  return $net
}
proc driver_place {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [pin_place $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    lassign [$bterm getFirstPinLocation] found x y
    if {$found} {
      return [list $x $y]
    }
  }
  error "sizing: net [$net getName] has no driver"
}

set placed {}
set anchors {}
foreach gate $gates {
  set name [dict get $gate name]
  set points {}
  foreach net [dict get $gate inputs] {
    if {![dict exists $produced $net]} {
      lappend points [driver_place [existing_net $net]]
    }
  }
  if {[dict exists $cut_pins [dict get $gate output]]} {
    foreach iterm [dict get $cut_pins [dict get $gate output]] {
      lappend points [pin_place $iterm]
    }
  }
  dict set anchors $name $points
}

# Gates are mapped in passes. Each pass takes the gates with a known place to
# serve, in the order of the case, and a gate fed and read only by other new
# gates waits until one of them is placed.
set readers {}
foreach gate $gates {
  foreach net [dict get $gate inputs] {
    if {[dict exists $produced $net]} {
      dict lappend readers $net [dict get $gate name]
    }
  }
}

# A gate that names islands (island=7_0,7_1) takes a spare of its kind there
# while one is free, and these gates are mapped first so that no other gate
# takes their cells. Until it has a place to serve it serves the centre of
# its islands.
proc island_of {inst} {
  regexp {^spare_(.+)_[a-z]+[0-9]+$} [$inst getName] -> island
  return $island
}
set island_cells {}
foreach {kind insts} $free {
  foreach inst $insts {
    dict lappend island_cells [island_of $inst] [inst_centre $inst]
  }
}
proc named_islands {gate} {
  set options [dict get $gate options]
  if {![dict exists $options island]} {
    return {}
  }
  set islands [split [dict get $options island] ,]
  foreach island $islands {
    if {![dict exists $::island_cells $island]} {
      error "sizing: [dict get $gate name] names island $island, which has no free spare"
    }
  }
  return $islands
}

set mapping {}
set first [lmap gate $gates {if {![llength [named_islands $gate]]} continue; set gate}]
set pending [concat $first [lmap gate $gates {if {[llength [named_islands $gate]]} continue; set gate}]]
while {[llength $pending] > 0} {
  set waiting {}
  foreach gate $pending {
    set name [dict get $gate name]
    set points [dict get $anchors $name]
    foreach net [dict get $gate inputs] {
      if {[dict exists $produced $net] && [dict exists $placed [dict get $produced $net]]} {
        lappend points [dict get $placed [dict get $produced $net]]
      }
    }
    if {[dict exists $readers [dict get $gate output]]} {
      foreach reader [dict get $readers [dict get $gate output]] {
        if {[dict exists $placed $reader]} {
          lappend points [dict get $placed $reader]
        }
      }
    }
    set islands [named_islands $gate]
    if {[llength $points] == 0 && [llength $islands] > 0} {
      set points [concat {*}[lmap island $islands {dict get $island_cells $island}]]
    }
    if {[llength $points] == 0} {
      lappend waiting $gate
      continue
    }
    set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / double([llength $points])}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / double([llength $points])}]
    set kind [dict get $gate kind]
    set best ""
    set candidates [expr {[dict exists $free $kind] ? [dict get $free $kind] : {}}]
    set preferred [lmap inst $candidates {if {[island_of $inst] ni $islands} continue; set inst}]
    if {[llength $preferred] > 0} {
      set candidates $preferred
    }
    foreach inst $candidates {
      lassign [inst_centre $inst] sx sy
      set distance [expr {hypot($sx - $x, $sy - $y)}]
      if {$best eq "" || $distance < [lindex $best 1]} {
        set best [list $inst $distance]
      }
    }
    if {$best eq ""} {
      error "sizing: no free $kind spare is left for $name"
    }
    lassign $best inst distance
    dict set free $kind [lsearch -all -inline -not -exact [dict get $free $kind] $inst]
    dict set placed $name [inst_centre $inst]
    lappend mapping [list $name $kind [$inst getName] [microns $x] [microns $y] [microns $distance] $gate $inst]
  }
  if {[llength $waiting] == [llength $pending]} {
    error "sizing: gates with no place to serve: [lmap gate $waiting {dict get $gate name}]"
  }
  set pending $waiting
}

# Clock, scan enable and chain of a new flop: those of the nearest flop that
# the clock reaches through buffers and inverters alone, which goes after it
# in the chain
set ungated {}
proc ungated_leaf {net} {
  set name [$net getName]
  if {[dict exists $::ungated $name]} {
    return [dict get $::ungated $name]
  }
  set result 0
  if {[llength [$net getBTerms]] > 0} {
    set result [expr {$name eq $::sizing_clock}]
  } else {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[regexp {^(BUF|INV|CKINV|HB)} [$master getName]]} {
        set input [[$iterm getInst] findITerm A]
        if {$input ne "NULL" && [$input getNet] ne "NULL"} {
          set result [ungated_leaf [$input getNet]]
        }
      }
    }
  }
  dict set ::ungated $name $result
  return $result
}
set flops {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] || ![string match SDFH* [[$inst getMaster] getName]]} continue
  lappend flops $inst
}
proc nearest_flop {inst clock} {
  set ::sizing_clock $clock
  lassign [inst_centre $inst] x y
  set best ""
  foreach flop $::flops {
    lassign [inst_centre $flop] fx fy
    set distance [expr {hypot($fx - $x, $fy - $y)}]
    if {$best ne "" && $distance >= [lindex $best 1]} continue
    set clock_net [[$flop findITerm CLK] getNet]
    if {$clock_net eq "NULL" || ![ungated_leaf $clock_net]} continue
    set best [list $flop $distance]
  }
  return [lindex $best 0]
}

# Rewiring in memory. With SIZING_EDITS each connection that changes is
# written there as "connect CELL PIN NET" or "disconnect CELL PIN", in order,
# for a stage that makes the same change on a database.
proc net_named {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
  }
  return $net
}
set edits {}
proc rewire {iterm {name ""}} {
  set cell [[$iterm getInst] getName]
  set pin [[$iterm getMTerm] getName]
  if {[$iterm getNet] ne "NULL"} {
    [$iterm getNet] setDoNotTouch 0
    $iterm disconnect
    lappend ::edits "disconnect $cell $pin"
  }
  if {$name ne ""} {
    $iterm connect [net_named $name]
    lappend ::edits "connect $cell $pin $name"
  }
}
set case_pins {}
set flop_links {}
foreach entry $mapping {
  lassign $entry name kind spare x y distance gate inst
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    rewire $iterm
  }
  foreach pin [dict get $pin_order $kind] net [dict get $gate inputs] {
    rewire [$inst findITerm $pin] $net
    dict lappend case_pins $net [$inst findITerm $pin]
  }
  set output [expr {$kind eq "sdfh" ? "QN" : "Y"}]
  rewire [$inst findITerm $output] [dict get $gate output]
  dict lappend case_pins [dict get $gate output] [$inst findITerm $output]
  if {$kind eq "sdfh"} {
    set flop [nearest_flop $inst [dict get [dict get $gate options] clock]]
    if {$flop eq ""} {
      error "sizing: no flop on an ungated leaf of [dict get [dict get $gate options] clock] for $name"
    }
    set leaf [[$flop findITerm CLK] getNet]
    rewire [$inst findITerm CLK] [$leaf getName]
    rewire [$inst findITerm SE] [[[$flop findITerm SE] getNet] getName]
    set chain_in [[[$flop findITerm SI] getNet] getName]
    rewire [$flop findITerm SI]
    rewire [$inst findITerm SI] $chain_in
    rewire [$flop findITerm SI] [dict get $gate output]
    dict lappend case_pins [$leaf getName] [$inst findITerm CLK]
    lappend flop_links [list $name [$flop getName] [$leaf getName]]
  }
}
foreach cut $cuts {
  lassign $cut cell pin net
  set iterm [[$block findInst $cell] findITerm $pin]
  rewire $iterm $net
  dict lappend case_pins $net $iterm
}
if {[info exists ::env(SIZING_EDITS)]} {
  set out [open $::env(SIZING_EDITS) w]
  puts $out "# connections that the case changes, in order, written by scripts/spare_sizing.tcl from [file tail $::env(SIZING_CASE)]"
  puts $out [join $edits \n]
  close $out
}

# Map
set out [open $out_prefix.map.tsv w]
puts $out "# spare of each gate, written by scripts/spare_sizing.tcl: gate, kind, spare, place served x y (um), distance (um), within reach $reach um"
foreach entry $mapping {
  lassign $entry name kind spare x y distance
  puts $out [format "%s\t%s\t%s\t%.2f\t%.2f\t%.2f\t%s" $name $kind $spare $x $y $distance [expr {$distance <= $reach ? "yes" : "no"}]]
}
close $out
if {[llength $flop_links] > 0} {
  set out [open $out_prefix.flops.tsv w]
  puts $out "# clock leaf and chain place of each new flop, written by scripts/spare_sizing.tcl: gate, flop it precedes in the chain, leaf"
  foreach link $flop_links {
    puts $out [join $link \t]
  }
  close $out
}

estimate_timing

# Length of each net that the case made or changed: the rectilinear spanning
# tree of its pins
proc net_length {net} {
  set points {}
  foreach iterm [$net getITerms] {
    lappend points [pin_place $iterm]
  }
  foreach bterm [$net getBTerms] {
    lassign [$bterm getFirstPinLocation] found x y
    if {$found} {
      lappend points [list $x $y]
    }
  }
  if {[llength $points] < 2} {
    return 0
  }
  set tree [list [lindex $points 0]]
  set rest [lrange $points 1 end]
  set length 0
  while {[llength $rest] > 0} {
    set best ""
    foreach point $rest {
      foreach node $tree {
        set step [expr {abs([lindex $point 0] - [lindex $node 0]) + abs([lindex $point 1] - [lindex $node 1])}]
        if {$best eq "" || $step < [lindex $best 1]} {
          set best [list $point $step]
        }
      }
    }
    lappend tree [lindex $best 0]
    set rest [lsearch -all -inline -not -exact $rest [lindex $best 0]]
    incr length [lindex $best 1]
  }
  microns $length
}

set side [expr {$corner eq "SS" ? "max" : "min"}]
set out [open $out_prefix.nets.$corner.tsv w]
puts $out "# nets of the case at $corner, written by scripts/spare_sizing.tcl: net, pins, length (um), worst $side slack (ps) of the paths through the case's pins on it"
foreach name [dict keys $case_pins] {
  set net [$block findNet $name]
  set slack ""
  foreach iterm [dict get $case_pins $name] {
    set pin [get_pins -quiet [$iterm getName]]
    if {$pin eq ""} {
      error "sizing: the timer has no pin [$iterm getName]"
    }
    set value [get_property $pin slack_$side]
    if {$value eq "" || abs($value) > 1e6} continue
    if {$slack eq "" || $value < $slack} {
      set slack $value
    }
  }
  set shown [expr {$slack eq "" ? "none" : [format %.1f $slack]}]
  puts $out [format "%s\t%d\t%.1f\t%s" $name [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}] [net_length $net] $shown]
}
close $out
puts [format "sizing %s: worst setup %.1f ps, worst hold %.1f ps over the design" $corner \
        [worst_slack -max] [worst_slack -min]]

# Rewired netlist for the comparison, without the spares left unused
if {[info exists ::env(SIZING_NETLIST)]} {
  foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    set used 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![string match spare_*_tie [$net getName]]} {
        set used 1
      }
    }
    if {!$used} {
      odb::dbInst_destroy $inst
    }
  }
  set physical {}
  foreach lib [$db getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $::env(SIZING_NETLIST)
  set out [open $::env(SIZING_NETLIST).registers w]
  foreach entry $mapping {
    lassign $entry name kind spare x y distance gate
    if {[dict exists [dict get $gate options] register]} {
      puts $out "$spare [dict get [dict get $gate options] register]"
    }
  }
  close $out
}
