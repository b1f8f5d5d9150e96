# Procedures of the routed stages: timing as sign-off reads it, router markers

source tools/layout_hooks.tcl

# The SPEF is read before the constraints, because the port budgets name the
# register at the mean clock arrival, and that register must be chosen on
# extracted wires. It is read again after them, as sign-off does. The kit has
# one set of RC rules, so both corners get the same file.
proc read_routed_timing {spef} {
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  set ::clock_tree_built 1
  read_sdc $::sdc_file
  set_operating_conditions -analysis_type on_chip_variation
  set ::sta_recovery_removal_checks_enabled 1
  set ::sta_gated_clock_checks_enabled 1
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  time_inputs_alone
}

# A session of one corner, functional mode with the tree built: only that
# corner's libraries, the SPEF before and after the constraints as above, and
# gate inputs timed one at a time. With both corners loaded the fast corner
# took the slow corner's delays, which hides hold misses.
proc read_corner_timing {corner database spef sdc} {
  foreach lib [dict get [dict create SS $::slow_libs FF $::fast_libs] [string toupper $corner]] {
    read_liberty $lib
  }
  read_db $database
  read_spef $spef
  set ::SIGNOFF_MODE func
  set ::clock_tree_built 1
  read_sdc $sdc
  read_spef $spef
  time_inputs_alone
}

# Worst setup and hold endpoints of each corner, one line each
proc report_endpoints {file count} {
  set out [open $file w]
  puts $out "corner\tcheck\tslack_ps\tendpoint"
  foreach corner {slow fast} {
    foreach {side check} {max setup min hold} {
      set ends {}
      foreach end [sta::find_timing_paths -path_delay $side -corner [sta::find_corner $corner] \
                     -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
        lappend ends [list [sta::time_sta_ui [$end slack]] [get_full_name [$end pin]]]
      }
      foreach end [lrange [lsort -real -index 0 $ends] 0 [expr {$count - 1}]] {
        puts $out [format "%s\t%s\t%.2f\t%s" $corner $check {*}$end]
      }
    }
  }
  close $out
}

# Endpoints of one corner and side under a slack, in ps
proc count_endpoints {corner side limit} {
  set count 0
  foreach end [sta::find_timing_paths -path_delay $side -corner [sta::find_corner $corner] \
                 -group_path_count 100000 -endpoint_path_count 1 -slack_max $limit] {
    incr count
  }
  return $count
}

proc electrical_violations {} {
  expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}
}

proc timing_summary {} {
  foreach corner {slow fast} {
    puts [format "corner %s: worst setup slack %.2f ps, worst hold slack %.2f ps" $corner \
            [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
  }
  puts [format "electrical violations: slew %d, capacitance %d, fanout %d" \
          [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
}

# Pins of every net and place of every cell, to find what a later edit changed
proc layout_snapshot {} {
  set pins {}
  foreach net [$::block getNets] {
    dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
  }
  set places {}
  foreach inst [$::block getInsts] {
    dict set places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
  }
  list $pins $places
}

# Nets whose pins changed, or whose cells moved, since a snapshot, in the
# order of the cells and then of the nets
proc changed_nets {snapshot} {
  lassign $snapshot pins_before place_before
  set changed {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    set now [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
    if {![dict exists $place_before $name] || [dict get $place_before $name] ne $now} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          dict set changed [$net getName] 1
        }
      }
    }
  }
  foreach net [$::block getNets] {
    set name [$net getName]
    if {[$net isSpecial]} continue
    if {![dict exists $pins_before $name] ||
        [dict get $pins_before $name] ne [lsort [lmap iterm [$net getITerms] {$iterm getName}]]} {
      dict set changed $name 1
    }
  }
  dict keys $changed
}

proc destroy_wires {names} {
  foreach name $names {
    set net [$::block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

# Detailed routing of a stage, which gives the number of markers left
proc detail_route {stage} {
  file delete $::flow_dir/$stage/drc.rpt
  detailed_route -output_drc $::flow_dir/$stage/drc.rpt -droute_time_limit $::route_time_limit -or_seed $::route_seed
  set violations [router_violations $::flow_dir/$stage/drc.rpt]
  puts "$stage router violations: $violations"
  return $violations
}

# Detailed routing after an edit of a routed stage. A marker that the router
# leaves there has cleared once the wires of its nets were removed and routed
# afresh, so that is tried once before the stage stops.
proc detail_route_edited {stage} {
  set violations [detail_route $stage]
  if {$violations > 0} {
    foreach name [marker_nets $::flow_dir/$stage/drc.rpt] {
      set net [$::block findNet $name]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    set violations [detail_route $stage]
  }
  if {$violations > 0} {
    error "$stage: the router left $violations violations, see $::flow_dir/$stage/drc.rpt"
  }
}

# Router markers left in a report of detailed_route -output_drc
proc router_violations {file} {
  if {![file exists $file]} {
    error "no router report $file"
  }
  set count 0
  set in [open $file]
  foreach line [split [read $in] \n] {
    if {[string match "violation type*" [string trim $line]]} {
      incr count
    }
  }
  close $in
  return $count
}

# Nets named by the markers of such a report
proc marker_nets {file} {
  set nets {}
  set in [open $file]
  foreach line [split [read $in] \n] {
    if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      foreach source $sources {
        if {[regexp {^net:(.+)$} $source -> name]} {
          dict set nets $name 1
        }
      }
    }
  }
  close $in
  return [dict keys $nets]
}
