# Patch stage of an ECO on a routed database: the gates, flops and connections
# of an edit list (flow/eco_patch.py's for ECO 1, flow/reset_edits.tcl's for
# the core reset ECO), placed and routed with every start cell in place

source flow/setup.tcl
source flow/routed.tcl
set eco_name [expr {[info exists ::env(ECO_NAME)] ? $::env(ECO_NAME) : "eco1"}]
read_db $::env(ECO_START_DB)
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock M5-M6
file mkdir $flow_dir/route

# Names of the patch are plain Verilog names. The database keeps the brackets
# of bus bits escaped.
proc escaped {name} {
  string map {[ \\[ ] \\]} $name
}

# A cell or net of the database by its plain name
proc find_object {kind name} {
  set object [$::block find$kind $name]
  if {$object eq "NULL"} {
    set object [$::block find$kind [escaped $name]]
  }
  if {$object eq "NULL"} {
    error "$::eco_name: no [string tolower $kind] $name in the database"
  }
  return $object
}

proc find_master {name} {
  set master [$::db findMaster $name]
  if {$master eq "NULL"} {
    error "$::eco_name: no master $name"
  }
  return $master
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Patch
set edits {}
set in [open $::env(ECO_EDITS)]
foreach line [split [read $in] \n] {
  if {$line ne ""} {
    lappend edits $line
  }
}
close $in

# Pins of every net and places of every cell before the change, for the nets
# that must be routed again
set snapshot [layout_snapshot]

global_route -start_incremental

# Dead gates, and the nets that they leave without a pin
set removed {}
foreach line $edits {
  if {[lindex $line 0] ne "remove"} continue
  set inst [find_object Inst [lindex $line 1]]
  set nets [lsort -unique [lmap iterm [$inst getITerms] {expr {[$iterm getNet] eq "NULL" ? [continue] : [$iterm getNet]}}]]
  lappend removed [$inst getName]
  odb::dbInst_destroy $inst
  foreach net $nets {
    if {![$net isSpecial] && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
}

# New nets, gates and flops, and the changed registers' data pins
set added {}
set flops {}
foreach line $edits {
  set words [lassign $line kind name]
  switch $kind {
    net {
      odb::dbNet_create $block $name
    }
    cell -
    flop {
      set pins [lassign $words master]
      set inst [odb::dbInst_create $block [find_master $master] [escaped $name]]
      foreach {pin net} $pins {
        if {$net eq "1'b0" || $net eq "1'b1"} {
          error "$eco_name: $name pin $pin is tied to a constant"
        }
        [$inst findITerm $pin] connect [find_object Net $net]
      }
      lappend added $inst
      if {$kind eq "flop"} {
        lappend flops $inst
      }
    }
    reconnect {
      lassign $words pin net
      set iterm [[find_object Inst $name] findITerm $pin]
      $iterm disconnect
      $iterm connect [find_object Net $net]
    }
  }
}
puts "$eco_name patch: [llength $removed] cells removed, [llength $added] cells added, [llength $flops] of them flops"

# First places: each new cell at the mean of the cells that it connects to,
# new ones included, so that a chain of new gates spreads between its ends.
# A new flop goes by its data pin alone and stays beside the logic in front
# of it, since a flop's output has the whole period to cross the die. Nets of
# more than 16 pins (selects, enables) say little about a place. A cell that
# the edits put near a start cell takes that cell's place.
set anchors {}
foreach line $edits {
  if {[lindex $line 0] eq "near"} {
    dict set anchors [find_object Inst [lindex $line 1]] [centre [find_object Inst [lindex $line 2]]]
  }
}
set neighbours {}
foreach inst $added {
  set list {}
  foreach iterm [$inst getITerms] {
    if {$inst in $flops && [[$iterm getMTerm] getName] ne "D"} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 16} continue
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst} {
        lappend list [$other getInst]
      }
    }
  }
  dict set neighbours $inst $list
}
set place {}
foreach inst $added {
  dict set place $inst ""
}
dict for {inst point} $anchors {
  dict set place $inst $point
}
for {set round 0} {$round < 30} {incr round} {
  foreach inst $added {
    if {[dict exists $anchors $inst]} continue
    set xs {}
    set ys {}
    foreach other [dict get $neighbours $inst] {
      if {[dict exists $place $other]} {
        set point [dict get $place $other]
      } else {
        set point [centre $other]
      }
      if {$point ne ""} {
        lappend xs [lindex $point 0]
        lappend ys [lindex $point 1]
      }
    }
    if {[llength $xs]} {
      dict set place $inst [list [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
                              [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]]
    }
  }
}
foreach inst $added {
  if {[dict get $place $inst] eq ""} {
    error "$eco_name: [$inst getName] connects to nothing placed"
  }
}

# Clock leaf, scan enable and scan chain of each new flop: those of the
# nearest flop that the RTL clocks in the same way. The new flop goes on that
# flop's leaf and into its chain just before it, so that the new scan link
# stays on one leaf. Each load on a leaf delays its clock a little and takes
# hold slack from the flops there, so a leaf takes two new flops at most. A
# flop with no scan twin (a synchronizer stage) takes the leaf alone.
set leaf_loads {}
set chain_before {}
foreach line $edits {
  if {[lindex $line 0] ne "peers"} continue
  set flop [find_object Inst [lindex $line 1]]
  set scan [expr {[$flop findITerm SE] ne "NULL"}]
  lassign [dict get $place $flop] x y
  set best ""
  set best_distance 0
  foreach name [lrange $line 2 end] {
    set peer [find_object Inst $name]
    if {$scan && ![string match SDF* [[$peer getMaster] getName]]} continue
    set leaf [[$peer findITerm CLK] getNet]
    if {[dict exists $leaf_loads $leaf] && [dict get $leaf_loads $leaf] >= 2} continue
    lassign [centre $peer] px py
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $peer
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "$eco_name: no scan flop shares the clock of [$flop getName]"
  }
  [$flop findITerm CLK] connect [[$best findITerm CLK] getNet]
  dict incr leaf_loads [[$best findITerm CLK] getNet]
  if {!$scan} {
    puts [format "$eco_name flop %s: leaf %s, off the chains, %.1f um from %s" [$flop getName] \
            [[[$flop findITerm CLK] getNet] getName] [expr {$best_distance / 1000.0}] [$best getName]]
    continue
  }
  [$flop findITerm SE] connect [[$best findITerm SE] getNet]
  set scan_in [[$best findITerm SI] getNet]
  [$best findITerm SI] disconnect
  [$best findITerm SI] connect [[$flop findITerm QN] getNet]
  [$flop findITerm SI] connect $scan_in
  dict set chain_before [string map {\\ {}} [$flop getName]] [string map {\\ {}} [$best getName]]
  puts [format "$eco_name flop %s: leaf %s, scan before %s, %.1f um away" [$flop getName] \
          [[[$flop findITerm CLK] getNet] getName] [$best getName] [expr {$best_distance / 1000.0}]]
}

# Room for the new cells: the fill under and beside each first place goes
foreach inst $added {
  lassign [dict get $place $inst] x y
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}
# ECO_ROOM widens the window around each place, for edits that put several
# cells on one start cell.
set fill_removed {}
set room [expr {[info exists ::env(ECO_ROOM)] ? $::env(ECO_ROOM) : 1}]
set window_x [expr {int(1000 * $room)}]
set window_y [expr {int(135 * $room)}]
set windows {}
foreach inst $added {
  lassign [dict get $place $inst] x y
  dict lappend windows [expr {$x / $window_x}],[expr {$y / $window_y}] [list $x $y]
}
foreach other [$block getInsts] {
  if {[[$other getMaster] getType] ne "CORE_SPACER"} continue
  set box [$other getBBox]
  set column [expr {([$box xMin] + [$box xMax]) / 2 / $window_x}]
  set row [expr {([$box yMin] + [$box yMax]) / 2 / $window_y}]
  set hit 0
  foreach dx {-1 0 1} {
    foreach dy {-1 0 1} {
      if {![dict exists $windows [expr {$column + $dx}],[expr {$row + $dy}]]} continue
      foreach point [dict get $windows [expr {$column + $dx}],[expr {$row + $dy}]] {
        lassign $point x y
        if {[$box xMax] > $x - $window_x && [$box xMin] < $x + $window_x &&
            [$box yMax] > $y - $window_y && [$box yMin] < $y + $window_y} {
          set hit 1
        }
      }
    }
  }
  if {$hit} {
    lappend fill_removed [$other getName]
    odb::dbInst_destroy $other
  }
}
puts "$eco_name fill removed: [llength $fill_removed] cells"

# Legal places for the new cells alone
set is_added {}
foreach inst $added {
  dict set is_added $inst 1
}
set status {}
foreach inst [$block getInsts] {
  if {[dict exists $is_added $inst]} continue
  dict set status $inst [$inst getPlacementStatus]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus FIRM
  }
}
detailed_placement
check_placement

# Each new load of a net that a buffer tree carries goes to the branch whose
# driver is nearest to it. The patch names the tree's root, which can stand
# far away behind a heavy load.
set branches 0
foreach line $edits {
  if {[lindex $line 0] ne "tree"} continue
  set tree [lmap name [lrange $line 2 end] {find_object Net $name}]
  foreach net $tree {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![dict exists $is_added $inst] || ![$iterm isInputSignal]} continue
      lassign [centre $inst] x y
      set best $net
      set best_distance ""
      foreach branch $tree {
        set driver [driver_of $branch]
        if {$driver eq ""} continue
        lassign [centre $driver] dx dy
        set distance [expr {abs($dx - $x) + abs($dy - $y)}]
        if {$best_distance eq "" || $distance < $best_distance} {
          set best $branch
          set best_distance $distance
        }
      }
      if {$best ne $net} {
        $iterm disconnect
        $iterm connect $best
        incr branches
      }
    }
  }
}
puts "$eco_name branches: $branches new loads moved to a nearer branch of their buffer tree"

# Electrical and setup repair, which the copied gates need since they come
# unbuffered from synthesis. Start cells keep their place, size and
# connections, and the clock tree stays as it is.
set start_names {}
foreach inst [$block getInsts] {
  if {![dict exists $is_added $inst]} {
    dict set start_names [$inst getName] 1
    $inst setDoNotTouch 1
  }
}
read_constraints
set ::clock_tree_built 1
read_sdc $sdc_file
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $eco_setup_guard -skip_cell_moves -skip_last_gasp -copy_registers off
detailed_placement
check_placement
set added [lmap inst [$block getInsts] {expr {[dict exists $start_names [$inst getName]] ? [continue] : $inst}}]
puts "$eco_name repair: [llength $added] cells added in all"

# Hold on the new paths alone: data and scan inputs of the new and changed
# flops, and of the flops whose scan input now comes from a new flop
estimate_parasitics -placement
set ends {}
foreach inst $added {
  foreach pin {D SI} {
    if {[$inst findITerm $pin] ne "NULL"} {
      lappend ends [$inst getName]/$pin
    }
  }
}
foreach line $edits {
  if {[lindex $line 0] eq "reconnect"} {
    lappend ends [[find_object Inst [lindex $line 1]] getName]/[lindex $line 2]
  }
}
dict for {flop next} $chain_before {
  lappend ends [[find_object Inst $next] getName]/SI
}
unset_dont_use {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L}
set hold_cells 0
foreach end $ends {
  set pin [get_pins $end]
  set paths [sta::find_timing_paths -to $pin -path_delay min -corner [sta::find_corner fast] \
               -group_path_count 1 -endpoint_path_count 1]
  if {![llength $paths]} continue
  set slack [sta::time_sta_ui [[lindex $paths 0] slack]]
  if {$slack < $hold_margin} {
    lappend added [insert_buffer -buffer_cell HB1xp67_ASAP7_75t_L -load_pins $pin -buffer_name ${eco_name}_hold -net_name ${eco_name}_hold]
    incr hold_cells
    puts [format "$eco_name hold: %s at %.1f ps gets a delay cell" $end $slack]
  }
}
puts "$eco_name hold: $hold_cells delay cells on [llength $ends] new path ends"
if {$hold_cells > 0} {
  detailed_placement
  check_placement
}
dict for {inst old} $status {
  $inst setPlacementStatus $old
  $inst setDoNotTouch 0
}

# Nets whose pins changed or moved lose their wires and are routed again
set changed [changed_nets $snapshot]
puts "$eco_name changed: [llength $changed] nets routed again"
set out [open $flow_dir/route/changed_nets.txt w]
puts $out [join $changed \n]
close $out
destroy_wires $changed
global_route_overflow -end_incremental

detail_route_edited route
filler_placement -prefix [string toupper $eco_name]_FILLER_ $filler_masters
global_connect
check_placement
save_stage route
stream_gds $platform $flow_dir/route/$top.gds

# Lists of what changed, for the sign-off configuration and the record
set out [open $flow_dir/route/changes.txt w]
foreach name $removed {
  puts $out "removed $name"
}
foreach name $fill_removed {
  puts $out "fill_removed $name"
}
foreach inst $added {
  lassign [centre $inst] x y
  puts $out [format "added %s %s %.3f %.3f" [$inst getName] [[$inst getMaster] getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}
close $out

# Scan chains with the new flops
set in [open $::env(ECO_START_CHAINS)]
set lines [split [string trimright [read $in] \n] \n]
close $in
set chains {}
foreach line [lrange $lines 1 end] {
  if {[regexp {^chain } $line]} {
    lappend chains [list [lrange $line 0 4] {}]
  } else {
    set flop [string trim $line]
    set entry [lindex $chains end]
    set members [lindex $entry 1]
    dict for {new next} $chain_before {
      if {$next eq $flop} {
        lappend members $new
      }
    }
    lappend members $flop
    lset chains end [list [lindex $entry 0] $members]
  }
}
set out [open $flow_dir/route/scan_chains.txt w]
puts $out "# scan chains of $top after the ECO, written by flow/eco_edits.tcl from the start database's chains: chain, clock, ports, length, then the flops from scan_in to scan_out; every stage inverts"
foreach entry $chains {
  lassign $entry head members
  puts $out "[join [lrange $head 0 4]] [llength $members]"
  foreach flop $members {
    puts $out "  $flop"
  }
}
close $out
