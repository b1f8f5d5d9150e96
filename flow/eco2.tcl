# ECO 2 in metal on release 1.3's final database: spare cells wired into the
# logic by the change's connections, every cell fixed where it stands

source flow/setup.tcl
source flow/routed.tcl
read_db $::env(ECO2_START_DB)
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock M5-M6
file mkdir $flow_dir/route

# A top layer given in ECO2_TOP_LAYER caps the router for every net, not only
# the change's, so nets already wired above it are routed again under it.
# This only serves to show that failure.
if {[info exists ::env(ECO2_TOP_LAYER)] && $::env(ECO2_TOP_LAYER) ne ""} {
  set_routing_layers -signal M2-$::env(ECO2_TOP_LAYER) -clock M2-$::env(ECO2_TOP_LAYER)
}

# Every cell is locked for the stage, fill included, and gets its own status
# back before the database is written, so that the DEF's components stay as
# they were
set statuses {}
foreach inst [$block getInsts] {
  dict set statuses [$inst getName] [$inst getPlacementStatus]
  $inst setPlacementStatus LOCKED
}
set snapshot [layout_snapshot]
global_route -start_incremental

# Connections of the change, in order. Names carry the netlist's escapes, so
# a line is split at its spaces, not read as a Tcl list.
set in [open $::env(ECO2_EDITS)]
set edits 0
set used {}
foreach line [split [read $in] \n] {
  if {$line eq "" || [string index $line 0] eq "#"} continue
  lassign [split $line " "] action cell pin name
  set inst [$block findInst $cell]
  if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL"} {
    error "eco2: no pin $cell/$pin for: $line"
  }
  set iterm [$inst findITerm $pin]
  $inst setDoNotTouch 0
  switch -- $action {
    disconnect {
      if {[$iterm getNet] eq "NULL"} {
        error "eco2: $cell/$pin is not connected: $line"
      }
      [$iterm getNet] setDoNotTouch 0
      $iterm disconnect
    }
    connect {
      if {[$iterm getNet] ne "NULL"} {
        error "eco2: $cell/$pin is still connected: $line"
      }
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
      }
      $iterm connect $net
    }
    default {
      error "eco2: unparsed edit: $line"
    }
  }
  if {[string match spare_* $cell]} {
    dict set used $cell 1
  }
  incr edits
}
close $in
puts "eco2 change: $edits connections, [dict size $used] spares used"

# A net that the change leaves with its driver alone goes, with its wires
set changed [changed_nets $snapshot]
set removed {}
foreach name $changed {
  set net [$block findNet $name]
  set loads [llength [lmap iterm [$net getITerms] {if {[$iterm isOutputSignal]} continue; set iterm}]]
  if {$loads == 0 && [llength [$net getBTerms]] == 0} {
    lappend removed $name
    odb::dbNet_destroy $net
  }
}
puts "eco2 nets removed: [llength $removed] left with no load ([join $removed {, }])"

# Nets whose pins changed keep their wiring: the router joins each new pin to
# the nearest wire of its net, and takes a cut pin off its old net's wire,
# without re-laying what still serves
set changed [lmap name $changed {if {$name in $removed} continue; set name}]
puts "eco2 nets: [llength $changed] with changed pins routed, [llength $removed] removed"
global_route_overflow -end_incremental
detail_route_edited route

# No cell moved, and each gets its status back
foreach inst [$block getInsts] {
  set name [$inst getName]
  lassign [dict get [lindex $snapshot 1] $name] x y orient master
  if {[list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]] ne [list $x $y $orient $master]} {
    error "eco2: $name moved or changed"
  }
  $inst setPlacementStatus [dict get $statuses $name]
}
save_stage route
stream_gds $platform $flow_dir/route/$top.gds

# Lists for the checks: the used spares and the nets with changed pins
set out [open $flow_dir/route/used_spares.txt w]
puts $out "# spare cells wired into the logic by ECO 2, written by flow/eco2.tcl"
puts $out [join [lsort [dict keys $used]] \n]
close $out
set out [open $flow_dir/route/changed_nets.txt w]
puts $out "# nets whose pins ECO 2 changed or that it made, written by flow/eco2.tcl"
puts $out [join [lsort $changed] \n]
close $out

# Chains: the new flop goes in just before the flop whose scan input it now drives
set in [open $::env(ECO2_START_CHAINS)]
set lines [split [string trimright [read $in] \n] \n]
close $in
set flops {}
foreach name [dict keys $used] {
  set inst [$block findInst $name]
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set next ""
  foreach iterm [[[$inst findITerm QN] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      set next [string map {\\ ""} [[$iterm getInst] getName]]
    }
  }
  if {$next eq ""} {
    error "eco2: spare flop $name drives no scan input"
  }
  dict set flops $next $name
}
set chain_line -1
set out [open $flow_dir/route/scan_chains.txt w]
set written {}
foreach line $lines {
  if {[regexp {^chain } $line]} {
    lappend written $line
    set chain_line [expr {[llength $written] - 1}]
    continue
  }
  set name [string trim $line]
  if {[dict exists $flops $name]} {
    lappend written "  [dict get $flops $name]"
    regexp {^(.* )(\d+)$} [lindex $written $chain_line] -> head length
    lset written $chain_line "$head[expr {$length + 1}]"
    dict unset flops $name
  }
  lappend written $line
}
if {[dict size $flops] > 0} {
  error "eco2: no chain holds [dict keys $flops]"
}
puts $out "# scan chains of anianiau_cfo after ECO 2, written by flow/eco2.tcl from release 1.3's chains: chain, clock, ports, length, then the flops from scan_in to scan_out; every stage inverts"
puts $out [join [lrange $written 1 end] \n]
close $out
