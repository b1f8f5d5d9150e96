# Scan stitching by location (sourced after the first global placement)
# The flops of clk_cfg form the last chain. Those of clk_core are cut into
# strips from west to east, one strip a chain, and each chain runs north
# through the west half of its strip and back south through the east half, so
# it starts and ends near its pins on the south edge. SDFH has only QN, so
# every stage inverts the shifted bit. The tree stage keeps these chains but
# stitches each again in the order of its clock leaves.

proc clock_sinks {net} {
  set sinks {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match ICG* $master] || [string match BUF* $master] || [string match INV* $master] || [string match HB* $master]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend nets [$out getNet]
          }
        }
      } elseif {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend sinks $inst
      }
    }
  }
  return $sinks
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc serpentine {flops} {
  set placed [lmap inst $flops { list $inst {*}[centre $inst] }]
  set placed [lsort -integer -index 1 $placed]
  set half [expr {[llength $placed] / 2}]
  set west [lsort -integer -index 2 [lrange $placed 0 [expr {$half - 1}]]]
  set east [lsort -integer -decreasing -index 2 [lrange $placed $half end]]
  lmap entry [concat $west $east] { lindex $entry 0 }
}

set core_flops [clock_sinks [[$block findBTerm clk_core] getNet]]
set cfg_flops [clock_sinks [[$block findBTerm clk_cfg] getNet]]
set all_scan [lmap inst [$block getInsts] { expr {[string match SDF* [[$inst getMaster] getName]] ? $inst : [continue]} }]
if {[llength $core_flops] + [llength $cfg_flops] != [llength $all_scan]} {
  error "scan flops: [llength $all_scan], reached from clk_core [llength $core_flops], from clk_cfg [llength $cfg_flops]"
}
if {[llength $cfg_flops] == 0} {
  error "no scan flop on clk_cfg"
}

# Chains
set core_chains [expr {$scan_chains - 1}]
set by_x [lmap entry [lsort -integer -index 1 [lmap inst $core_flops { list $inst {*}[centre $inst] }]] { lindex $entry 0 }]
set chains {}
set count [llength $by_x]
for {set i 0} {$i < $core_chains} {incr i} {
  set first [expr {$i * $count / $core_chains}]
  set last [expr {($i + 1) * $count / $core_chains - 1}]
  lappend chains [list clk_core [serpentine [lrange $by_x $first $last]]]
}
lappend chains [list clk_cfg [serpentine $cfg_flops]]

# Stitch
proc output_net {inst} {
  set qn [$inst findITerm QN]
  set net [$qn getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "[$inst getName]_scan_qn"]
    $qn connect $net
  }
  return $net
}

set chain_file [open $flow_dir/global_place/scan_chains.txt w]
puts $chain_file "# scan chains of $top, written by flow/scan_stitch.tcl: chain, clock, ports, length, then the flops from scan_in to scan_out; every stage inverts"
set i 0
foreach chain $chains {
  lassign $chain clock flops
  set from [[$block findBTerm "scan_in\[$i\]"] getNet]
  foreach inst $flops {
    [$inst findITerm SI] connect $from
    set from [output_net $inst]
  }
  set port [$block findBTerm "scan_out\[$i\]"]
  set tied [$port getNet]
  $port disconnect
  foreach iterm [$tied getITerms] {
    set driver [$iterm getInst]
    if {[$iterm isOutputSignal] && [string match TIE* [[$driver getMaster] getName]] && [llength [$tied getITerms]] == 1} {
      odb::dbInst_destroy $driver
    }
  }
  if {[llength [$tied getITerms]] == 0 && [llength [$tied getBTerms]] == 0} {
    odb::dbNet_destroy $tied
  }
  $port connect $from
  puts $chain_file "chain $i $clock scan_in\[$i\] scan_out\[$i\] [llength $flops]"
  foreach inst $flops {
    puts $chain_file "  [string map {\\ {}} [$inst getName]]"
  }
  incr i
}
close $chain_file
puts "scan chains: [lmap chain $chains { llength [lindex $chain 1] }]"
