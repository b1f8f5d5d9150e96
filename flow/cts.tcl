# Clock trees, SRAM clocks on the register tree, timing repair behind the tree

source flow/setup.tcl
load_stage place
read_constraints
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layers -clock M5-M6

# SRAM clock pins
# The SRAMs leave the clock nets while the trees are built, so that the
# builder does not put them on a macro tree of their own. Each is hung later
# beside the leaf of its own read-capture flops, which it must match for hold.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} continue
  [$inst findITerm clk] disconnect
  lappend sram_clocks $inst
}

# Trees
# The trunk from the southwest pins is routed on M5 and M6 at double width
# and spacing, and the skew bound leaves room within the specification's 80 ps.
create_ndr -name clock_trunk -width {M5:M6 *2} -spacing {M5:M6 *2}
# Leaf clusters are held to 30 um across: in the tall SRAM channels wider
# clusters left 110 ps of clock slew at TT on the ingress registers.
clock_tree_synthesis -root_buf BUFx24_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_max_diameter 30 -max_skew 40 -apply_ndr none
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
  set leaf ""
  foreach iterm [$best getITerms] {
    if {[$iterm isOutputSignal]} {
      set leaf [$iterm getInst]
    }
  }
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

# Timing behind the tree
# The SDC is read again with the tree built, so that the port budgets count
# from the mean clock arrival. Hold repair may use the HB delay cells, which
# the general list bars, but for HB4xp67, whose input pin left M1 corner
# spacing faults in the SRAM channels after routing.
read_sdc $sdc_file
estimate_parasitics -placement
repair_timing -setup
unset_dont_use {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L}
repair_timing -hold -hold_margin 10
detailed_placement
check_placement
estimate_parasitics -placement

file mkdir build/flow/cts
report_clock_skew > build/flow/cts/skew.rpt
report_clock_latency -include_internal_latency > build/flow/cts/latency.rpt
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format end > build/flow/cts/setup_end.rpt
report_checks -path_delay max -path_group clk_core -digits 1 > build/flow/cts/setup.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -format end > build/flow/cts/hold_end.rpt
report_worst_slack -max
report_worst_slack -min
report_tns
save_stage cts
