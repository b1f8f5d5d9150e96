# Clock trees, SRAM clocks on the register tree, timing repair behind the tree

source flow/setup.tcl
source tools/layout_hooks.tcl
# Release 1.5 clocks each SRAM through a gate of its own and starts from the
# stage that placed its spare islands.
load_stage [expr {$sram_gates ? "islands" : "place"}]
read_constraints
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layers -clock M5-M6

# SRAM clock pins
# The SRAMs leave the clock nets while the trees are built, so that the
# builder does not put them on a macro tree of their own. Each is hung later
# beside the leaf of its own read-capture flops, which it must match for hold.
# With SRAM gates it is the gate's clock pin that leaves, and the gate keeps
# driving its macro.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} continue
  if {$sram_gates} {
    set gate [driver_of [[$inst findITerm clk] getNet]]
    if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
      error "[$inst getName] is not clocked through a gate"
    }
    [$gate findITerm CLK] disconnect
  } else {
    [$inst findITerm clk] disconnect
  }
  lappend sram_clocks $inst
}

# Trees
# The trunk from the southwest pins is routed on M5 and M6 at double width
# and spacing, and the skew bound leaves room within the specification's 80 ps.
create_ndr -name clock_trunk -width {M5:M6 *2} -spacing {M5:M6 *2}
# Leaf clusters are held to 30 um across: in the tall SRAM channels wider
# clusters left 110 ps of clock slew at TT on the ingress registers.
# The root buffer may be an SLVT cell, which the repair list bars elsewhere.
# The list bars it again once the trees stand, or repair behind the tree
# takes it as a buffer too.
unset_dont_use $clock_root_buffer
clock_tree_synthesis -root_buf $clock_root_buffer \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_max_diameter 30 -max_skew 40 -apply_ndr none
set_dont_use $repair_dont_use
foreach port {clk_core clk_cfg} {
  set trunk [[$block findBTerm $port] getNet]
  assign_ndr -ndr clock_trunk -net [$trunk getName]
  foreach iterm [$trunk getITerms] {
    foreach out [[$iterm getInst] getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
        assign_ndr -ndr clock_trunk -net [[$out getNet] getName]
      }
    }
  }
}

# Gated SRAM clocks
# The capture flops sit behind their own gate, which is clocked only in the
# cycle after a read, so the macro gate must not join their branch. It hangs
# on the ungated leaf net that clocks the capture gate, beside that gate, and
# drives a BUFx6f placed beside it, since the gate alone cannot drive the
# macro's clock pin within its slew limit. Hung two levels higher, on the
# input net of the leaf's parent, the macro pins arrived at 257 to 266 ps at
# SS, 60 ps before the mean of the sinks, and the skew over them was 86 ps.
# With the buffer by the macro's clock pin, 66 um north of the capture gate,
# the gate drove that wire and the latest pin arrived at 351.9 ps. A cell
# that falls in an SRAM control region joins the region's group.
proc clock_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} {
      return $iterm
    }
  }
  error "[$inst getName] has no clock input"
}

proc control_group {x y} {
  foreach region [$::block getRegions] {
    if {![string match sram_control_pair* [$region getName]]} continue
    foreach box [$region getBoundaries] {
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        return [$::block findGroup [$region getName]]
      }
    }
  }
  return NULL
}

if {$sram_gates} {
  foreach sram $sram_clocks {
    regsub {\.u_macro$} [$sram getName] {} wrapper
    set pin [$sram findITerm clk]
    set gate [driver_of [$pin getNet]]
    set capture_gate ""
    foreach inst [$block getInsts] {
      if {![string match "$wrapper.read_data*" [$inst getName]]} continue
      set capture_gate [driver_of [[$inst findITerm CLK] getNet]]
      while {$capture_gate ne "" && ![string match ICG* [[$capture_gate getMaster] getName]]} {
        set capture_gate [driver_of [[clock_input $capture_gate] getNet]]
      }
      break
    }
    if {$capture_gate eq ""} {
      error "no capture gate found for [$sram getName]"
    }
    set branch [[$capture_gate findITerm CLK] getNet]
    [$gate findITerm CLK] connect $branch
    set gate_box [$capture_gate getBBox]
    $gate setLocation [$gate_box xMin] [$gate_box yMin]
    set group [control_group [$gate_box xMin] [$gate_box yMin]]
    if {$group ne "NULL" && [$gate getGroup] eq "NULL"} {
      $group addInst $gate
    }

    set gated [$pin getNet]
    set net [odb::dbNet_create $block "[$sram getName]_clk"]
    $net setSigType CLOCK
    set buffer [odb::dbInst_create $block [$db findMaster BUFx6f_ASAP7_75t_L] "[$sram getName]_clkbuf"]
    [$buffer findITerm A] connect $gated
    [$buffer findITerm Y] connect $net
    $pin disconnect
    $pin connect $net
    $gated setSigType CLOCK
    set x [expr {[$gate_box xMin] + [[$gate getMaster] getWidth]}]
    set y [$gate_box yMin]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set group [control_group $x $y]
    if {$group ne "NULL"} {
      $group addInst $buffer
    }
    puts [format "sram clock %s: gate %s on %s, gate and buffer at (%.2f, %.2f)" [$sram getName] [$gate getName] \
      [$branch getName] [expr {$x / double([$block getDbUnitsPerMicron])}] [expr {$y / double([$block getDbUnitsPerMicron])}]]
  }
  set sram_clocks {}
}

foreach sram $sram_clocks {
  regsub {\.u_macro$} [$sram getName] {} wrapper
  set pin [$sram findITerm clk]
  set pin_box [$pin getBBox]
  set best ""
  set best_distance inf
  foreach inst [$block getInsts] {
    if {![string match "$wrapper.read_data*" [$inst getName]]} continue
    set box [$inst getBBox]
    set distance [expr {abs([$box xMin] - [$pin_box xMin]) + abs([$box yMin] - [$pin_box yMin])}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best [[$inst findITerm CLK] getNet]
    }
  }
  if {$best eq ""} {
    error "no read-capture flop found for [$sram getName]"
  }
  # The macro's clock pin gets a buffer of its own beside the leaf buffer of
  # its capture flops, since its load on the leaf net slowed their clock edge.
  set leaf [driver_of $best]
  set parent [[$leaf findITerm A] getNet]
  set net [odb::dbNet_create $block "[$sram getName]_clk"]
  $net setSigType CLOCK
  set buffer [odb::dbInst_create $block [$db findMaster BUFx6f_ASAP7_75t_L] "[$sram getName]_clkbuf"]
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  $pin connect $net
  set leaf_box [$leaf getBBox]
  $buffer setLocation [$leaf_box xMin] [$leaf_box yMin]
  $buffer setPlacementStatus PLACED
}
global_connect
detailed_placement

# Balance clk_cfg to clk_core
# Both trees must share one insertion delay, since crossing paths get one
# core period and skew counts over the sinks of both clocks. clk_cfg has a
# small tree, so buffers at its root make up the difference. Buffers and nets
# get names of their own: sign-off extraction found no wire on nets that had
# the name of an instance.
set ::clock_tree_built 1
read_sdc $sdc_file
estimate_parasitics -placement
set root [[$block findBTerm clk_cfg] getNet]
set root_box [[lindex [[$block findBTerm clk_cfg] getBPins] 0] getBBox]
set delay_master [$db findMaster BUFx2_ASAP7_75t_L]
set delay_count 0
set gap [expr {[mean_clock_arrival clk_core slow] - [mean_clock_arrival clk_cfg slow]}]
while {$gap > 10 && $delay_count < 16} {
  incr delay_count
  set loads [$root getITerms]
  set net [odb::dbNet_create $block clk_cfg_delayed_$delay_count]
  $net setSigType CLOCK
  set buffer [odb::dbInst_create $block $delay_master clk_cfg_delay_buffer_$delay_count]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  [$buffer findITerm A] connect $root
  [$buffer findITerm Y] connect $net
  $buffer setLocation [expr {[$root_box xMin] + 3000 * $delay_count}] [expr {[$root_box yMax] + 3000}]
  $buffer setPlacementStatus PLACED
  global_connect
  estimate_parasitics -placement
  set gap [expr {[mean_clock_arrival clk_core slow] - [mean_clock_arrival clk_cfg slow]}]
}
puts [format "clk_cfg delay buffers: %d, mean arrival clk_core minus clk_cfg %.1f ps" $delay_count $gap]
detailed_placement

# Scan chains in clock-tree order
# Stitched by location, two in three scan neighbours hung on different clock
# leaves, and nearly every scan hold cell sat on such a link, since the clock
# path that two flops do not share carries the full OCV derate at FF. Each
# chain keeps its flops and ports but is stitched again here in the order of
# the tree, one subtree after another, so that neighbours share a leaf or a
# branch close to it. Subtrees follow the order of the location stitch.
# Placement repair can drive a scan net through a clock inverter (CKINVDC) too.
proc scan_repeater {inst} {
  regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  error "[$inst getName] has no output"
}

proc input_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} {
      return $iterm
    }
  }
  error "[$inst getName] has no input A or CLK"
}

# The one scan input or scan_out port that a net reaches through repeaters
proc scan_load {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[scan_repeater $inst]} {
        lappend nets [output_net $inst]
      } elseif {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found $iterm
      }
    }
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found $bterm
      }
    }
  }
  if {[llength $found] != 1} {
    error "net [$net getName] reaches [llength $found] scan inputs"
  }
  return [lindex $found 0]
}

# Clock port and cells from the root down to a flop
proc clock_path {flop} {
  set net [[$flop findITerm CLK] getNet]
  set path {}
  while {![llength [$net getBTerms]]} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      error "clock of [$flop getName] has no driver"
    }
    set path [linsert $path 0 [$driver getName]]
    set net [[input_of $driver] getNet]
  }
  return [linsert $path 0 [[lindex [$net getBTerms] 0] getName]]
}

# Entries {flop position path}, ordered subtree by subtree
proc tree_order {entries depth} {
  set groups [dict create]
  set sinks {}
  foreach entry $entries {
    set node [lindex $entry 2 $depth]
    if {$node eq ""} {
      lappend sinks $entry
    } else {
      dict lappend groups $node $entry
    }
  }
  set order [lmap entry [lsort -integer -index 1 $sinks] { lindex $entry 0 }]
  set ranked [lmap {node members} $groups { list [tcl::mathfunc::min {*}[lmap entry $members { lindex $entry 1 }]] $members }]
  foreach group [lsort -integer -index 0 $ranked] {
    lappend order {*}[tree_order [lindex $group 1] [expr {$depth + 1}]]
  }
  return $order
}

# Within a leaf, nearest neighbour first
proc distance {a b} {
  set box_a [$a getBBox]
  set box_b [$b getBBox]
  expr {abs([$box_a xMin] - [$box_b xMin]) + abs([$box_a yMin] - [$box_b yMin])}
}

proc leaf_walk {flops} {
  set runs {}
  set leaf ""
  foreach flop $flops {
    set next [driver_of [[$flop findITerm CLK] getNet]]
    if {$next ne $leaf} {
      lappend runs {}
      set leaf $next
    }
    lset runs end [linsert [lindex $runs end] end $flop]
  }
  set order {}
  foreach run $runs {
    while {[llength $run]} {
      set best 0
      if {[llength $order]} {
        set distances [lmap candidate $run { distance [lindex $order end] $candidate }]
        set best [lsearch -exact $distances [tcl::mathfunc::min {*}$distances]]
      }
      lappend order [lindex $run $best]
      set run [lreplace $run $best $best]
    }
  }
  return $order
}

proc scan_wire {flops} {
  set length 0
  foreach from [lrange $flops 0 end-1] to [lrange $flops 1 end] {
    incr length [distance $from $to]
  }
  return $length
}

proc shared_links {flops} {
  set count 0
  foreach from [lrange $flops 0 end-1] to [lrange $flops 1 end] {
    incr count [expr {[driver_of [[$from findITerm CLK] getNet]] eq [driver_of [[$to findITerm CLK] getNet]]}]
  }
  return $count
}

set links 0
set shared_before 0
set shared_after 0
set wire_before 0
set wire_after 0
set loose_nets {}
file mkdir $flow_dir/cts
set chain_file [open $flow_dir/cts/scan_chains.txt w]
puts $chain_file "# scan chains of $top, stitched again in clock-tree order by flow/cts.tcl: chain, clock, ports, length, then the flops from scan_in to scan_out; every stage inverts"
for {set i 0} {$i < $scan_chains} {incr i} {
  set port [$block findBTerm "scan_out\[$i\]"]
  set flops {}
  set end [scan_load [[$block findBTerm "scan_in\[$i\]"] getNet]]
  while {$end ne $port} {
    if {[string match *dbBTerm* $end]} {
      error "chain $i ends on [$end getName]"
    }
    lappend flops [$end getInst]
    set end [scan_load [[[$end getInst] findITerm QN] getNet]]
  }

  # The scan_out side is cut where the path leaves the functional loads of
  # the last flop, so that no repeater they share is moved with it. The cut
  # must leave an even number of inverters before the port: repair can feed
  # scan_out through an inverter from a net that the functional logic had
  # already inverted once.
  set exit $port
  set net [$port getNet]
  set inverted 0
  while {[driver_of $net] ne [lindex $flops end]} {
    set driver [driver_of $net]
    if {$driver eq "" || ![scan_repeater $driver]} {
      error "scan_out\[$i\] is not driven through repeaters"
    }
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {[llength $loads] + [llength [$net getBTerms]] > 1} break
    set input [input_of $driver]
    if {[regexp {^(CK)?INV} [[$driver getMaster] getName]]} {
      set inverted [expr {!$inverted}]
    }
    if {!$inverted} {
      set exit $input
    }
    set net [$input getNet]
  }

  set entries {}
  set position 0
  foreach flop $flops {
    lappend entries [list $flop $position [clock_path $flop]]
    incr position
  }
  set order [leaf_walk [tree_order $entries 0]]

  set from [[[lindex $flops 0] findITerm SI] getNet]
  foreach flop $order {
    set si [$flop findITerm SI]
    lappend loose_nets [[$si getNet] getName]
    $si disconnect
  }
  foreach flop $order {
    [$flop findITerm SI] connect $from
    set from [[$flop findITerm QN] getNet]
  }
  lappend loose_nets [[$exit getNet] getName]
  $exit disconnect
  $exit connect $from

  incr links [expr {[llength $flops] - 1}]
  incr shared_before [shared_links $flops]
  incr shared_after [shared_links $order]
  incr wire_before [scan_wire $flops]
  incr wire_after [scan_wire $order]
  set clock [lindex $entries 0 2 0]
  puts $chain_file "chain $i $clock scan_in\[$i\] scan_out\[$i\] [llength $order]"
  foreach flop $order {
    puts $chain_file "  [string map {\\ {}} [$flop getName]]"
  }
}
close $chain_file

# Repeaters that fed only the old scan inputs
set dropped 0
foreach name [lsort -unique $loose_nets] {
  set net [$block findNet $name]
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    if {[llength [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]]} break
    set driver [driver_of $net]
    if {$driver eq "" || ![scan_repeater $driver]} break
    set input [[input_of $driver] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr dropped
    set net $input
  }
}
set microns [$block getDbUnitsPerMicron]
puts [format "scan links on one clock leaf: %d of %d, was %d; scan wire %.0f um, was %.0f; repeaters dropped %d" \
  $shared_after $links $shared_before [expr {double($wire_after) / $microns}] [expr {double($wire_before) / $microns}] $dropped]

# Timing behind the tree
# The SDC is read again with the tree built, so that the port budgets count
# from the mean clock arrival. Hold repair may use the HB delay cells, which
# the general list bars, but for HB4xp67, whose input pin left M1 corner
# spacing faults in the SRAM channels after routing.
read_sdc $sdc_file
estimate_parasitics -placement
repair_timing -setup
unset_dont_use {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L}
repair_hold_misses $hold_margin
detailed_placement
check_placement
estimate_parasitics -placement

report_clock_skew > $flow_dir/cts/skew.rpt
report_clock_latency -include_internal_latency > $flow_dir/cts/latency.rpt
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format end > $flow_dir/cts/setup_end.rpt
report_checks -path_delay max -path_group clk_core -digits 1 > $flow_dir/cts/setup.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -format end > $flow_dir/cts/hold_end.rpt
report_worst_slack -max
report_worst_slack -min
report_tns
save_stage cts
