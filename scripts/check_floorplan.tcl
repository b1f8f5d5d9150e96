# Holds a placed stage to the floorplan and scan targets (make check-floorplan CHECK_STAGE=place)
# Checked: starting utilization, keep-outs, unit fences, taps, pin edges, SRAM
# placement and orientation, scan chains, routing layers and the vias of the
# channel rails. Every miss is listed, and any miss, or a file or figure that
# can't be read, ends the run with an error.

source flow/setup.tcl
set stage $::env(CHECK_STAGE)
set failures {}
proc fail {text} {
  lappend ::failures $text
}
proc um {value} {
  expr {$value / double([$::block getDefUnits])}
}

load_stage $stage
set die [$block getDieArea]
set core [$block getCoreArea]

# Starting utilization
# Taken from the floorplan's DEF: the cells as synthesized, scan flops
# swapped in, and the SRAMs, before taps and repair.
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set used 0.0
set in [open $flow_dir/floorplan/$top.def]
set in_components 0
while {[gets $in line] >= 0} {
  if {[string match "COMPONENTS *" $line]} {
    set in_components 1
  } elseif {[string match "END COMPONENTS*" $line]} {
    break
  } elseif {$in_components && [regexp {^\s*-\s+\S+\s+(\S+)} $line -> master_name]} {
    if {[string match TAPCELL* $master_name]} continue
    set master [$db findMaster $master_name]
    set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
close $in
set start_utilization [expr {$used / $core_area}]
if {abs($start_utilization - $utilization) > 0.01} {
  fail [format "starting utilization %.3f, target %.2f" $start_utilization $utilization]
}
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
if {abs($die_width - $aspect * $die_height) > 0.054} {
  fail [format "die %.3f x %.3f um is not %.1f to 1 within a site" $die_width $die_height $aspect]
}

# SRAMs
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} continue
  if {![regexp {u_sram_a([0-3])_s([12])} [$inst getName] -> antenna symbol]} {
    fail "SRAM [$inst getName] has no antenna and symbol in its name"
    continue
  }
  dict set srams $antenna $symbol $inst
}
set channels {}
# The pairs must stand from west to east in the order of pair_order.
set previous_right -1
set previous_antenna none
foreach antenna $pair_order {
  if {![dict exists $srams $antenna 1] || ![dict exists $srams $antenna 2]} {
    fail "SRAM pair $antenna is incomplete"
    continue
  }
  set first [dict get $srams $antenna 1]
  set second [dict get $srams $antenna 2]
  if {[$first getOrient] ne "MY"} {
    fail "[$first getName] is [$first getOrient], not MY"
  }
  if {[$second getOrient] ne "R0"} {
    fail "[$second getName] is [$second getOrient], not R0"
  }
  foreach inst [list $first $second] {
    if {abs([um [[$inst getBBox] yMax]] - [um [$core yMax]]) > 0.5} {
      fail "[$inst getName] does not stand at the north edge of the core"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
      fail "[$inst getName] is not fixed"
    }
  }
  set channel_left [[$first getBBox] xMax]
  set channel_right [[$second getBBox] xMin]
  set channel [um [expr {$channel_right - $channel_left}]]
  if {abs($channel - $sram_channel) > 0.5} {
    fail [format "channel of pair %d is %.2f um, not %.1f" $antenna $channel $sram_channel]
  }
  if {[[$first getBBox] xMin] <= $previous_right} {
    fail "pair $antenna does not stand east of pair $previous_antenna"
  }
  set previous_right [[$second getBBox] xMax]
  set previous_antenna $antenna
  dict set channels $antenna [list $channel_left $channel_right]
}

# Keep-outs
# No cell but taps may lie in an SRAM's halo or under a blockage, and every
# strip between the pairs and at the core ends must be blocked.
set keepouts {}
foreach blockage [$block getBlockages] {
  lappend keepouts [$blockage getBBox]
}
set halo [expr {round($sram_halo * [$block getDefUnits])}]
set strips [list [list [$core xMin] [[dict get $srams [lindex $pair_order 0] 1] getBBox]]]
foreach west [lrange $pair_order 0 end-1] east [lrange $pair_order 1 end] {
  lappend strips [list [[[dict get $srams $west 2] getBBox] xMax] [[dict get $srams $east 1] getBBox]]
}
foreach strip $strips {
  lassign $strip strip_left sram_box
  set strip_right [$sram_box xMin]
  set covered 0
  foreach box $keepouts {
    if {[$box xMin] <= $strip_left && [$box xMax] >= $strip_right && [$box yMax] >= [$sram_box yMax] && [$box yMin] <= [$sram_box yMin] - $halo} {
      set covered 1
    }
  }
  if {!$covered && $strip_right > $strip_left} {
    fail [format "strip from %.2f to %.2f um beside the SRAMs is not blocked" [um $strip_left] [um $strip_right]]
  }
}
# Global placement leaves cells off the rows, so for that stage the cell
# checks below run on a trial legalization, which is then taken back.
set trial [expr {$stage eq "global_place"}]
if {$trial} {
  begin_trial
  detailed_placement
}
set placed_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
  if {[$inst getPlacementStatus] eq "NONE"} {
    fail "[$inst getName] is not placed"
    continue
  }
  incr placed_cells
  set box [$inst getBBox]
  foreach keepout $keepouts {
    if {[$box xMax] > [$keepout xMin] && [$box xMin] < [$keepout xMax] && [$box yMax] > [$keepout yMin] && [$box yMin] < [$keepout yMax]} {
      fail "[$inst getName] lies under a placement blockage"
    }
  }
  dict for {antenna pair} $srams {
    dict for {symbol sram} $pair {
      set sram_box [$sram getBBox]
      if {[$box xMax] > [$sram_box xMin] - $halo && [$box xMin] < [$sram_box xMax] + $halo && [$box yMax] > [$sram_box yMin] - $halo && [$box yMin] < [$sram_box yMax] + $halo} {
        fail "[$inst getName] lies in the halo of [$sram getName]"
      }
    }
  }
}

# SRAM control copies
# Each pair's address, write and enable registers must stand in that pair's
# own channel, at most control_reach below the top of the core, beside the
# SRAM control pins.
set control_reach 12.0
foreach antenna {0 1 2 3} {
  if {![dict exists $channels $antenna]} continue
  lassign [dict get $channels $antenna] channel_left channel_right
  set copies 0
  foreach inst [$block getInsts] {
    if {![regexp "^(u_cfo\\.)?u_sequencer\\.sram_(address|write|enable_sym1|enable_sym2)_pair${antenna}\\M" [$inst getName]]} continue
    incr copies
    set box [$inst getBBox]
    if {[$box xMin] < $channel_left || [$box xMax] > $channel_right || [um [$box yMin]] < [um [$core yMax]] - $control_reach} {
      fail [format "%s at (%.2f, %.2f) um is not beside the SRAMs of pair %d" [$inst getName] [um [$box xMin]] [um [$box yMin]] $antenna]
    }
  }
  if {$copies != 11} {
    fail "pair $antenna has $copies SRAM control registers, not 11"
  }
}

# Unit fences
# At two lanes the floorplan fences the lanes, the coefficient unit, the sums,
# the estimate sets and each channel's registers for global placement, and
# the place stage takes the fences away. At every stage nearly all of each
# fence's cells must still stand in it.
set fence_share 0.95
set fence_slack 5.0
set in [open $flow_dir/floorplan/$top.def]
set def_text [read $in]
close $in
set fences {}
foreach {match name x0 y0 x1 y1} [regexp -all -inline -line {^\s*- (fence_\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;$} $def_text] {
  dict set fences $name [list $x0 $y0 $x1 $y1]
}
set expected_fences [expr {$lanes == 2 ? 9 : 0}]
if {[dict size $fences] != $expected_fences} {
  fail "the floorplan has [dict size $fences] unit fences, not $expected_fences"
}
set slack_dbu [expr {round($fence_slack * [$block getDefUnits])}]
set groups_text [string range $def_text [string first "\nGROUPS " $def_text] end]
foreach {match name members} [regexp -all -inline {\n\s*- (fence_\S+)\s+([^+]*)\+ REGION} $groups_text] {
  lassign [dict get $fences $name] x0 y0 x1 y1
  set inside 0
  set found 0
  foreach member $members {
    set inst [$block findInst $member]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} $member]]
    }
    if {$inst eq "NULL"} continue
    incr found
    lassign [$inst getLocation] x y
    if {$x >= $x0 - $slack_dbu && $x <= $x1 + $slack_dbu && $y >= $y0 - $slack_dbu && $y <= $y1 + $slack_dbu} {
      incr inside
    }
  }
  if {$found < $fence_share * [llength $members]} {
    fail "$name: only $found of [llength $members] cells are still in the design"
  } elseif {$inside < $fence_share * $found} {
    fail [format "%s: %d of %d cells within %.0f um of the fence, fewer than %.0f%%" $name $inside $found $fence_slack [expr {100 * $fence_share}]]
  }
  puts [format "fence %s: %d of %d cells within %.0f um of it" $name $inside $found $fence_slack]
  dict unset fences $name
}
if {[dict size $fences] > 0} {
  fail "fences without a group of cells: [dict keys $fences]"
}

# Taps
set taps {}
foreach inst [$block getInsts] {
  if {![string match TAPCELL* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  dict lappend taps [$box yMin] [expr {([$box xMin] + [$box xMax]) / 2}]
}
set reach [expr {$tap_reach * [$block getDefUnits]}]
set far 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
  set box [$inst getBBox]
  set centre [expr {([$box xMin] + [$box xMax]) / 2}]
  set nearest inf
  if {[dict exists $taps [$box yMin]]} {
    foreach x [dict get $taps [$box yMin]] {
      set nearest [expr {min($nearest, abs($x - $centre))}]
    }
  }
  if {$nearest > $reach} {
    incr far
    if {$far <= 5} {
      fail [format "%s at (%.2f, %.2f) um has no tap within %.0f um in its row" [$inst getName] [um $centre] [um [$box yMin]] $tap_reach]
    }
  }
}
if {$trial} {
  end_trial -undo
}

# Pins
proc pin_box {bterm} {
  set bpin [lindex [$bterm getBPins] 0]
  if {$bpin eq ""} {
    return {}
  }
  set box [lindex [$bpin getBoxes] 0]
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$box getTechLayer] getName]
}
proc edge_of {box} {
  lassign $box x0 y0 x1 y1
  set die $::die
  if {$y1 >= [$die yMax]} { return north }
  if {$y0 <= [$die yMin]} { return south }
  if {$x1 >= [$die xMax]} { return east }
  if {$x0 <= [$die xMin]} { return west }
  return inside
}
set corner [expr {15.0 * [$block getDefUnits]}]
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set box [pin_box $bterm]
  if {$box eq ""} {
    fail "pin $name has no shape"
    continue
  }
  lassign $box x0 y0 x1 y1 layer
  set edge [edge_of $box]
  set x [expr {($x0 + $x1) / 2}]
  switch -glob $name {
    tone_tdata* {
      regexp {\[([0-9]+)\]} $name -> bit
      set want north
      lassign [dict get $channels [expr {$bit / 32}]] left right
      if {$x < $left || $x > $right} {
        fail "$name is not above the channel of pair [expr {$bit / 32}]"
      }
    }
    tone_* {
      set want north
      if {abs($x - $middle) > 5 * [$block getDefUnits]} {
        fail "$name is not at the middle of the north edge"
      }
    }
    est_* - ctl_* - axil_* { set want east }
    scan_* - test_mode { set want south }
    clk_* - rst_* {
      set want $edge
      if {$x0 - [$die xMin] > $corner || $y0 - [$die yMin] > $corner} {
        fail "$name is not at the southwest corner"
      }
    }
    default {
      fail "$name has no edge in the floorplan"
      set want $edge
    }
  }
  if {$edge ne $want} {
    fail "$name is on the $edge edge, not $want"
  }
  if {$layer ni {M4 M5 M6 M7}} {
    fail "$name is on $layer"
  }
}

# Routing layers and supplies
set top_layer [lindex [split $signal_layers -] 1]
set max_layer [$block getMaxRoutingLayer]
if {$max_layer > 0 && [[[ord::get_db_tech] findRoutingLayer $max_layer] getName] ne $top_layer} {
  fail "signal routing ends on [[[ord::get_db_tech] findRoutingLayer $max_layer] getName], not $top_layer"
}
if {$top_layer ne "M7"} {
  fail "the flow's signal layers end on $top_layer, not M7"
}
foreach name {VDD VSS} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    fail "no supply net $name"
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        set via [$wire getTechVia]
        if {$via eq "NULL"} {
          set via [$wire getBlockVia]
        }
        set layer [[$via getTopLayer] getName]
      } else {
        set layer [[$wire getTechLayer] getName]
      }
      if {$layer in {M8 M9}} {
        fail "$name has a shape on $layer"
        break
      }
    }
  }
  set pin_layers {}
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend pin_layers [[$box getTechLayer] getName]
      }
    }
  }
  if {[lsort -unique $pin_layers] ne "M7"} {
    fail "the $name pins are on [lsort -unique $pin_layers], not M7 alone"
  }
}

# SRAM channel rails
# Each supply's rails in every channel must reach M5 through via stacks from
# M2 in at least two columns, or the channel's cells feed along M1 and M2.
foreach name {VDD VSS} {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set columns {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia]} continue
      set via [$wire getTechVia]
      if {$via eq "NULL"} {
        set via [$wire getBlockVia]
      }
      if {[[$via getBottomLayer] getName] ne "M2"} continue
      lassign [$wire getViaXY] x y
      dict for {antenna sides} $channels {
        lassign $sides channel_left channel_right
        set sram_box [[dict get $srams $antenna 1] getBBox]
        if {$x > $channel_left && $x < $channel_right && $y > [$sram_box yMin] && $y < [$sram_box yMax]} {
          dict set columns $antenna $x 1
        }
      }
    }
  }
  dict for {antenna sides} $channels {
    set count 0
    if {[dict exists $columns $antenna]} {
      set count [dict size [dict get $columns $antenna]]
    }
    if {$count < 2} {
      fail "the $name rails in the channel of pair $antenna reach M5 in $count via columns, fewer than 2"
    }
  }
}

# Scan chains
# Each chain is followed through the netlist from its scan_in port, from each
# flop's QN to the next SI and out to scan_out. Repair may put buffers or pairs
# of inverters on the way, but never an odd number of inverters, since the
# shift simulation counts exactly one inversion a stage.
proc loads_through_buffers {net} {
  set loads {}
  set nets [list $net 0]
  while {[llength $nets]} {
    set nets [lassign $nets net inverted]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
        set flip [expr {$inverted ^ [regexp {^(INV|CKINV)} $master]}]
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend nets [$out getNet] $flip
          }
        }
      } elseif {!$inverted} {
        lappend loads $iterm
      }
    }
    if {!$inverted} {
      lappend loads {*}[$net getBTerms]
    }
  }
  return $loads
}
proc driver_port {net} {
  set inverted 0
  while {1} {
    foreach bterm [$net getBTerms] {
      return [expr {$inverted ? "" : [$bterm getName]}]
    }
    set from ""
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|HB|ICG|INV|CKINV)} $master]} {
        set inverted [expr {$inverted ^ [regexp {^(INV|CKINV)} $master]}]
        foreach input [$inst getITerms] {
          if {[$input isInputSignal] && [[$input getMTerm] getName] in {A CLK}} {
            set from [$input getNet]
          }
        }
      }
    }
    if {$from eq "" || $from eq "NULL"} {
      return ""
    }
    set net $from
  }
}

if {$stage ne "floorplan"} {
  # The tree stage stitches the chains again in clock order.
  set chain_file $flow_dir/global_place/scan_chains.txt
  if {$stage in {cts route}} {
    set chain_file $flow_dir/cts/scan_chains.txt
  }
  set in [open $chain_file]
  set chains {}
  while {[gets $in line] >= 0} {
    if {[regexp {^chain ([0-9]+) (\S+) } $line -> index clock]} {
      dict set chains $index [list $clock {}]
    } elseif {[regexp {^  (\S+)$} $line -> name]} {
      dict lappend chains $index $name
    }
  }
  close $in
  if {[dict size $chains] != $scan_chains} {
    fail "$chain_file has [dict size $chains] chains, not $scan_chains"
  }
  set chained {}
  dict for {index entry} $chains {
    set clock [lindex $entry 0]
    set flops [lrange $entry 2 end]
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    foreach name $flops {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        fail "chain $index: no flop $name"
        break
      }
      dict set chained $name 1
      set si [$inst findITerm SI]
      if {$si ni [loads_through_buffers $net]} {
        fail "chain $index breaks before $name"
        break
      }
      if {[driver_port [[$inst findITerm CLK] getNet]] ne $clock} {
        fail "chain $index: $name is not clocked by $clock"
      }
      if {[driver_port [[$inst findITerm SE] getNet]] ne "scan_en"} {
        fail "chain $index: SE of $name does not come from scan_en"
      }
      set net [[$inst findITerm QN] getNet]
    }
    if {[$block findBTerm "scan_out\[$index\]"] ni [loads_through_buffers $net]} {
      fail "chain $index does not end on scan_out\[$index\]"
    }
  }
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [string map {\\ {}} [$inst getName]]
    set excluded [expr {[lsearch -glob $scan_excluded $name] >= 0}]
    foreach pattern $scan_excluded {
      if {[string match $pattern $name]} {
        set excluded 1
      }
    }
    if {[string match SDF* $master] && ![dict exists $chained $name]} {
      fail "scan flop $name is on no chain"
    }
    if {[regexp {^DFF} $master] && !$excluded} {
      fail "flop $name was not swapped to a scan flop"
    }
    if {$excluded && [dict exists $chained $name]} {
      fail "synchronizer flop $name is on a chain"
    }
  }
}

puts [format "stage %s: starting utilization %.3f, die %.3f x %.3f um, core %.2f x %.2f um, %d placed cells" \
  $stage $start_utilization $die_width $die_height $core_width $core_height $placed_cells]
if {[llength $failures]} {
  foreach failure $failures {
    puts "FAIL $failure"
  }
  error "floorplan check failed: [llength $failures] misses"
}
puts "floorplan check passed"
