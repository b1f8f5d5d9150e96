# Clock insertion delay, skew and port-register arrival on the routed design:
#   CLOCK_MODE=func|shift CLOCK_CORNER=SS|FF CLOCK_REPORT=FILE, in the layout tool (make check-clocks)
# CLOCK_STAGE=clock_gate times a routed copy of the clock-tree stage instead,
# and CLOCK_MAX_INSERTION tightens the insertion limit there (make clock-gate).
# CLOCK_SPARES names the spare map of a release that has spare cells.

source flow/settings.tcl
set_thread_count 2
set mode $::env(CLOCK_MODE)
set corner $::env(CLOCK_CORNER)
set report $::env(CLOCK_REPORT)

set stage eco
if {[info exists ::env(CLOCK_STAGE)]} {
  set stage $::env(CLOCK_STAGE)
}
if {$stage ni {eco clock_gate}} {
  error "CLOCK_STAGE must be eco or clock_gate, not $stage"
}
set max_insertion 350.0
if {[info exists ::env(CLOCK_MAX_INSERTION)]} {
  if {![string is double -strict $::env(CLOCK_MAX_INSERTION)] || $::env(CLOCK_MAX_INSERTION) > $max_insertion} {
    error "CLOCK_MAX_INSERTION must be a number of ps up to $max_insertion"
  }
  set max_insertion $::env(CLOCK_MAX_INSERTION)
}
set max_skew 80.0
set max_port_offset 30.0

set libs [dict get [dict create SS $slow_libs FF $fast_libs] $corner]
foreach lib $libs {
  read_liberty $lib
}
read_db $flow_dir/$stage/$top.odb

# Parasitics of the stage, extracted in OpenROAD as sign-off extracts them,
# read before the constraints too, since the port budgets pick their register
# on extracted wires
read_spef $flow_dir/$stage/$stage.spef
set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
read_sdc $sdc_file
read_spef $flow_dir/$stage/$stage.spef

set failures {}
set rows {}
proc row {item value limit verdict {unit " ps"}} {
  lappend ::rows [format "%-6s %-3s %-44s %9s %9s  %s" $::mode $::corner $item $value $limit $verdict]
  if {$verdict eq "FAIL"} {
    lappend ::failures "$item $value$unit against $limit"
  }
}
proc judge {value limit} {
  expr {$value <= $limit ? "ok" : "FAIL"}
}

# Spare flops
# A register whose clock pin a tie cell holds is left out of the sinks. Those
# registers must be exactly the spare flops of the map in CLOCK_SPARES, and
# there are none without a map.
set spare_flops {}
if {[info exists ::env(CLOCK_SPARES)]} {
  set in [open $::env(CLOCK_SPARES)]
  foreach line [split [read $in] \n] {
    if {[string match #* $line] || [string trim $line] eq ""} continue
    lassign $line name master
    set cell [[ord::get_db] findMaster $master]
    if {[llength $line] != 3 || $cell eq "NULL"} {
      error "unparsed line of $::env(CLOCK_SPARES): $line"
    }
    if {[$cell isSequential]} {
      lappend spare_flops $name
    }
  }
  close $in
}

proc held_by_tie {pin} {
  set net [[sta::sta_to_db_pin $pin] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getType] in {CORE_TIELOW CORE_TIEHIGH}} {
      return 1
    }
  }
  return 0
}

# Sink arrivals
# Each register clock pin takes the late arrival of its rising edge, with the
# SDC's derate, counted from the arrival of that edge at the clock's port.
set arrivals {}
set clock_pin_of {}
set tied {}
set still_srams {}
foreach pin [all_registers -clock_pins] {
  if {[held_by_tie $pin]} {
    lappend tied [[[sta::sta_to_db_pin $pin] getInst] getName]
    continue
  }
  set clocks [get_property $pin clocks]
  # Release 1.5's SRAM gates close while the chains shift, so there the macro
  # clock pins take no clock at all.
  if {[llength $clocks] == 0 && $mode eq "shift" && [get_property [get_property $pin instance] ref_name] eq $sram_master} {
    lappend still_srams [get_full_name $pin]
    continue
  }
  dict set clock_pin_of [get_full_name [get_property $pin instance]] [get_full_name $pin]
  if {[llength $clocks] != 1} {
    error "[get_full_name $pin] is reached by [llength $clocks] clocks"
  }
  set clock [lindex $clocks 0]
  set edge [get_property [get_property $clock sources] arrival_max_rise]
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival]} {
    error "[get_full_name $pin] has no rising arrival"
  }
  dict set arrivals [get_name $clock] [get_full_name $pin] [expr {$arrival - $edge}]
}
if {[info exists ::env(CLOCK_SPARES)] || [llength $tied]} {
  set unlisted {}
  foreach name $tied {
    if {$name ni $spare_flops} {
      lappend unlisted $name
    }
  }
  set clocked {}
  foreach name $spare_flops {
    if {$name ni $tied} {
      lappend clocked $name
    }
  }
  if {[llength $unlisted]} {
    puts "held by a tie cell, not a spare flop of the map: [lrange $unlisted 0 9]"
  }
  if {[llength $clocked]} {
    puts "spare flop of the map not held by a tie cell: [lrange $clocked 0 9]"
  }
  row "tie-held clock pins, spare flops of the map" [llength $tied] [llength $spare_flops] \
    [expr {[llength $unlisted] + [llength $clocked] == 0 ? "ok" : "FAIL"}] ""
}
foreach name {clk_core clk_cfg} {
  if {![dict exists $arrivals $name] || [dict size [dict get $arrivals $name]] == 0} {
    error "no register is clocked by $name"
  }
}

# Insertion delay by clock
# The earliest and mean arrivals are figures for the integration notes.
proc mean_of {times} {
  expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}
set every {}
foreach name {clk_core clk_cfg} {
  set times [dict values [dict get $arrivals $name]]
  lappend every {*}$times
  set latest [tcl::mathfunc::max {*}$times]
  row "$name insertion delay ([llength $times] sinks)" [format %.1f $latest] $max_insertion [judge $latest $max_insertion]
  row "$name earliest arrival" [format %.1f [tcl::mathfunc::min {*}$times]] - -
  row "$name mean arrival" [format %.1f [mean_of $times]] - -
}

# Skew over both clocks
set skew [expr {[tcl::mathfunc::max {*}$every] - [tcl::mathfunc::min {*}$every]}]
row "skew over the sinks of both clocks" [format %.1f $skew] $max_skew [judge $skew $max_skew]

# SRAM clock pins
# The macros' clock pins are sinks above, where the insertion and skew rows
# take them. Their arrivals are listed here for the record, and in shift mode
# release 1.5's pins must all be still.
set sram_times {}
foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name==$sram_master"] -filter "name==clk"] {
  set name [get_full_name $pin]
  if {$name in $still_srams} continue
  if {![dict exists $arrivals clk_core $name]} {
    error "$name is not a clk_core sink"
  }
  set time [dict get $arrivals clk_core $name]
  lappend sram_times $time
  puts [format "sram clock pin %s at %.1f ps" $name $time]
}
if {[llength $sram_times] + [llength $still_srams] != 8} {
  error "expected 8 SRAM clock pins, found [llength $sram_times] clocked and [llength $still_srams] still"
}
if {[llength $still_srams]} {
  row "SRAM clock pins that take no clock" [llength $still_srams] 8 [expr {[llength $still_srams] == 8 ? "ok" : "FAIL"}] ""
} else {
  row "SRAM clock pins latest ([llength $sram_times])" [format %.1f [tcl::mathfunc::max {*}$sram_times]] - -
  row "SRAM clock pins earliest" [format %.1f [tcl::mathfunc::min {*}$sram_times]] - -
}

# Port registers
# Registers that take an input port of the clock's interfaces through logic, or
# that drive an output port. The reset pins are asynchronous and left out.
proc port_registers {patterns} {
  set inputs {}
  set outputs {}
  foreach port [get_ports $patterns] {
    if {[get_property $port direction] eq "input"} {
      lappend inputs $port
    } else {
      lappend outputs $port
    }
  }
  set registers {}
  foreach pin [get_fanout -from $inputs -endpoints_only -trace_arcs enabled] {
    if {[get_property $pin is_port]} continue
    set instance [get_full_name [get_property $pin instance]]
    if {[dict exists $::clock_pin_of $instance]} {
      dict set registers [dict get $::clock_pin_of $instance] 1
    }
  }
  foreach pin [get_fanin -to $outputs -startpoints_only -trace_arcs enabled] {
    if {[get_property $pin is_port]} continue
    dict set registers [get_full_name $pin] 1
  }
  return [dict keys $registers]
}

# AXI4-Lite port registers on clk_cfg, figures only
set cfg [dict get $arrivals clk_cfg]
set cfg_times {}
foreach pin [port_registers {axil_*}] {
  if {[dict exists $cfg $pin]} {
    lappend cfg_times [dict get $cfg $pin]
  }
}
if {[llength $cfg_times] == 0} {
  error "no clk_cfg register found on a port path"
}
row "clk_cfg port registers earliest ([llength $cfg_times])" [format %.1f [tcl::mathfunc::min {*}$cfg_times]] - -
row "clk_cfg port registers latest" [format %.1f [tcl::mathfunc::max {*}$cfg_times]] - -

# Port registers of clk_core, held to the mean arrival
set port_registers [port_registers {tone_* est_* ctl_* scan_in* scan_out*}]
set core [dict get $arrivals clk_core]
set mean [mean_of [dict values $core]]
set worst_offset 0.0
set worst_register ""
set port_count 0
set core_times {}
foreach pin $port_registers {
  if {![dict exists $core $pin]} continue
  incr port_count
  lappend core_times [dict get $core $pin]
  set offset [expr {abs([dict get $core $pin] - $mean)}]
  if {$offset > $max_port_offset} {
    puts [format "port register %s at %.1f ps, %.1f ps from the mean" $pin [dict get $core $pin] $offset]
  }
  if {$offset > $worst_offset} {
    set worst_offset $offset
    set worst_register $pin
  }
}
if {$port_count == 0} {
  error "no clk_core register found on a port path"
}
row "clk_core port registers earliest ($port_count)" [format %.1f [tcl::mathfunc::min {*}$core_times]] - -
row "clk_core port registers latest" [format %.1f [tcl::mathfunc::max {*}$core_times]] - -
row "port registers from the mean ($port_count sinks)" [format %.1f $worst_offset] $max_port_offset [judge $worst_offset $max_port_offset]
puts "farthest port register from the mean: $worst_register"

# Clock-tree slew
# Measured only where the SDC bounds it with set_max_transition -clock_path,
# against the tightest such limit.
set sdc_handle [open $sdc_file]
set sdc_text [read $sdc_handle]
close $sdc_handle
set slew_limit ""
foreach line [split $sdc_text "\n"] {
  if {[regexp {^\s*set_max_transition\s+(.*)$} $line -> words] && [string match "*-clock_path*" $words]} {
    if {![regexp {(?:^|\s)([0-9.]+)(?:\s|$)} $words -> value]} {
      error "unparsed set_max_transition line: $line"
    }
    if {$slew_limit eq "" || $value < $slew_limit} {
      set slew_limit $value
    }
  }
}
if {$slew_limit eq ""} {
  row "clock-tree slew: no -clock_path limit in SDC" - - "not measured"
} else {
  set tree_pins {}
  set front [get_ports {clk_core clk_cfg}]
  set seen [dict create]
  while {[llength $front]} {
    set next {}
    foreach net [get_nets -of_objects $front] {
      foreach load [get_pins -of_objects $net -filter "direction==input"] {
        set name [get_full_name $load]
        if {[dict exists $seen $name]} continue
        dict set seen $name 1
        lappend tree_pins $load
        if {[dict exists $clock_pin_of [get_full_name [get_property $load instance]]]} continue
        foreach out [get_pins -of_objects [get_property $load instance] -filter "direction==output"] {
          dict set seen [get_full_name $out] 1
          lappend tree_pins $out
          lappend next $out
        }
      }
    }
    set front $next
  }
  set worst_slew 0.0
  set worst_pin ""
  foreach pin $tree_pins {
    set slew [get_property $pin slew_max]
    if {$slew > $worst_slew} {
      set worst_slew $slew
      set worst_pin [get_full_name $pin]
    }
  }
  puts "worst clock-tree slew at $worst_pin"
  row "clock-tree slew ([llength $tree_pins] pins)" [format %.1f $worst_slew] $slew_limit [judge $worst_slew $slew_limit]
}

set out [open $report w]
foreach line $rows {
  puts $out $line
  puts $line
}
close $out
if {[llength $failures]} {
  error "clock check failed in $mode at $corner: [join $failures {; }]"
}
