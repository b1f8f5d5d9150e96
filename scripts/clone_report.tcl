# Fanout and worst slack of the cloned and broadcast registers

set stage $::env(CLONE_STAGE)
set report_file $::env(CLONE_REPORT)
if {$stage ni {place route eco}} {
  error "CLONE_STAGE must be place, route or eco, not $stage"
}

# The eco stage is timed on its OpenROAD SPEF at one corner a session, read as
# sign-off reads it.
if {$stage eq "eco"} {
  source flow/settings.tcl
  source flow/routed.tcl
  set_thread_count 4
  set corner $::env(CLONE_CORNER)
  if {$corner ni {SS FF}} {
    error "CLONE_CORNER must be SS or FF, not $corner"
  }
  read_corner_timing $corner $flow_dir/eco/$top.odb $::env(CLONE_SPEF) $sdc_file
  set block [ord::get_db_block]
} else {
  source flow/setup.tcl
  load_stage $stage
  set corner SS

  # Functional mode at SS
  set ::SIGNOFF_MODE func
  if {$stage eq "route"} {
    set ::clock_tree_built 1
  }
  read_constraints

  # Extracted wires on the routed stage, estimates on the placed one. The
  # extraction lands in the database only, so the timer gets it through a SPEF.
  # Without that it timed pin loads alone.
  if {$stage eq "route"} {
    set rules $platform/rcx_patterns.rules
    if {![file exists $rules]} {
      error "no extraction rules at $rules"
    }
    extract_parasitics -ext_model_file $rules
    set spef [file rootname $report_file].spef
    write_spef $spef
    read_spef $spef
  } else {
    estimate_parasitics -placement
  }
}

# Setup at SS, hold at FF
set path_delay [dict get {SS max FF min} $corner]
set check [dict get {SS setup FF hold} $corner]

# Register groups, as regular expressions on the flat instance name. The
# _single names are those of the one-register variant that the clone record
# compares against. The coefficient unit's four flags (strip_ltf_neg,
# strip_psign, product_pilot, product_first) are the last stages of their
# delay lines.
set groups {
  sram_control {^(u_cfo\.)?u_sequencer\.sram_(enable_sym[12]|write|address)_(pair[0-3]|single)(\\?\[[0-9]+\\?\])?\$}
  canceller_cfo {^(u_cfo\.)?u_datapath\.u_estimates\.g_user\\?\[[0-9]+\\?\]\.cancel_cfo\\?\[[0-9]+\\?\]\$}
  tone_stream {^(u_cfo\.)?u_sequencer\.ln_[a-z_]+(\\?\[[0-9]+\\?\])?\$}
  coeff_flags {^(u_cfo\.)?u_datapath\.u_coeff\.(strip_delay_(ltf_neg|psign)\\?\[6\\?\]|product_delay_(pilot|first)\\?\[7\\?\])\$}
}

# Buffers, inverters and hold cells are walked through to the leaf sinks
set repeater_pattern {^(BUF|INV|HB)}

proc driven_output {inst} {
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend outputs $iterm
    }
  }
  if {[llength $outputs] != 1} {
    error "[$inst getName] has [llength $outputs] driven outputs"
  }
  return [lindex $outputs 0]
}

proc driven_net {inst} {
  [driven_output $inst] getNet
}

proc sink_iterms {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lappend sinks $iterm
  }
  return $sinks
}

# Leaf sinks as {function scan macro_pins}: scan counts the scan inputs of
# flops, macro_pins lists the SRAM pins among the function sinks
proc leaf_sinks {net depth} {
  if {$depth > 32} {
    error "repeater chain deeper than 32 on [$net getName]"
  }
  set function [llength [$net getBTerms]]
  set scan 0
  set macro_pins {}
  foreach iterm [sink_iterms $net] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp $::repeater_pattern $master]} {
      lassign [leaf_sinks [driven_net $inst] [expr {$depth + 1}]] more_function more_scan more_pins
      incr function $more_function
      incr scan $more_scan
      lappend macro_pins {*}$more_pins
    } elseif {[[$iterm getMTerm] getName] eq "SI"} {
      incr scan
    } else {
      incr function
      if {[[$inst getMaster] isBlock]} {
        lappend macro_pins $iterm
      }
    }
  }
  return [list $function $scan $macro_pins]
}

# Farthest SRAM pin from the flop's output, Manhattan, in um
proc pin_distance {output macro_pins} {
  if {[llength $macro_pins] == 0} {
    return "-"
  }
  lassign [$output getAvgXY] found x y
  if {!$found} {
    error "[[$output getInst] getName] output has no location"
  }
  set farthest 0
  foreach pin $macro_pins {
    lassign [$pin getAvgXY] found pin_x pin_y
    if {!$found} {
      error "[[$pin getInst] getName]/[[$pin getMTerm] getName] has no location"
    }
    set farthest [expr {max($farthest, abs($pin_x - $x) + abs($pin_y - $y))}]
  }
  return [format "%.1f" [expr {$farthest / double($::dbu)}]]
}

# Hold paths into the next flop's scan input are left out, because the chain
# link, not the register's load, sets their slack.
proc worst_slack {args} {
  set worst ""
  foreach path_end [find_timing_paths -path_delay $::path_delay -group_path_count 20 -endpoint_path_count 1 {*}$args] {
    if {$::check eq "hold" && [string match */SI [get_full_name [$path_end pin]]]} continue
    set slack [get_property $path_end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Slack in ps, and a register without a timed path is a constraint fault
proc format_slack {name slack} {
  if {$slack eq ""} {
    error "$name has no timed $::check path"
  }
  return [format "%.1f" $slack]
}

# Register of a flop: bit index and cell suffix dropped, users folded
proc register_of {group name} {
  regsub {\$.*$} $name {} name
  regsub {\\?\[[0-9]+\\?\]$} $name {} name
  regsub {^(u_cfo\.)?(u_sequencer|u_datapath\.u_estimates|u_datapath\.u_coeff)\.} $name {} name
  if {$group eq "canceller_cfo"} {
    regsub {g_user\\?\[[0-9]+\\?\]} $name {g_user[*]} name
  }
  return $name
}

proc span {values} {
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  expr {$low == $high ? $low : "$low-$high"}
}

# One line per flop
if {[sta::unit_scaled_suffix time] ne "ps"} {
  error "time unit is [sta::unit_scaled_suffix time], not ps"
}
set dbu [$block getDbUnitsPerMicron]
set out [open $report_file w]
puts $out "stage $stage, functional mode, $corner, $check slack"
set worst_end [lindex [find_timing_paths -path_delay $path_delay -sort_by_slack] 0]
puts $out [format "worst %s slack of the design: %.2f ps at %s" $check [get_property $worst_end slack] [get_full_name [$worst_end pin]]]
puts $out [format "%-14s %-64s %5s %6s %5s %5s %8s %8s %7s %7s %7s" group instance sinks leaves sram scan from_ps to_ps x_um y_um sram_um]
set totals {}
set registers {}
set bits {}
foreach {group pattern} $groups {
  set found 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp $pattern $name]} continue
    incr found

    set output [driven_output $inst]
    set net [$output getNet]
    set sinks [expr {[llength [sink_iterms $net]] + [llength [$net getBTerms]]}]
    lassign [leaf_sinks $net 0] leaves scan_leaves macro_pins
    set distance [pin_distance $output $macro_pins]

    set cell [sta::find_instance $name]
    set data_pin [sta::find_pin "$name/D"]
    if {$cell eq "NULL" || $data_pin eq "NULL"} {
      error "$name not found in the timing graph"
    }
    set from [format_slack "$name (from)" [worst_slack -from $cell]]
    set to [format_slack "$name (to)" [worst_slack -to $data_pin]]
    set box [$inst getBBox]
    set x [format "%.1f" [expr {[$box xMin] / double($dbu)}]]
    set y [format "%.1f" [expr {[$box yMin] / double($dbu)}]]
    puts $out [format "%-14s %-64s %5d %6d %5d %5d %8s %8s %7s %7s %7s" $group $name $sinks $leaves [llength $macro_pins] $scan_leaves $from $to $x $y $distance]

    set register [register_of $group $name]
    dict set registers $register $group
    foreach {field value} [list sinks $sinks leaves $leaves sram [llength $macro_pins] from $from to $to distance $distance] {
      dict lappend bits [list $register $field] $value
    }
  }
  if {$found == 0} {
    error "no register matches group $group"
  }
  dict set totals $group $found
}

# One line per register: fanout ranges over its bits, the farthest SRAM pin
# and the worst slack of any bit
puts $out ""
puts $out [format "%-8s %-14s %-34s %4s %6s %6s %5s %7s %8s %8s" register group name bits sinks leaves sram sram_um from_ps to_ps]
dict for {register group} $registers {
  foreach field {sinks leaves sram from to distance} {
    set $field [dict get $bits [list $register $field]]
  }
  set distances [lsearch -all -inline -not -exact $distance -]
  set farthest [expr {[llength $distances] ? [tcl::mathfunc::max {*}$distances] : "-"}]
  puts $out [format "%-8s %-14s %-34s %4d %6s %6s %5s %7s %8s %8s" register $group $register [llength $sinks] \
    [span $sinks] [span $leaves] [span $sram] $farthest [tcl::mathfunc::min {*}$from] [tcl::mathfunc::min {*}$to]]
}
close $out

puts "clone report: $stage at $corner ($check), [dict get $totals sram_control] SRAM control, [dict get $totals canceller_cfo] canceller CFO, [dict get $totals tone_stream] tone stream flops, [dict size $registers] registers in $report_file"
