# Hold cells of a routed database by class, with area and share of the workload power

source flow/setup.tcl
set database $::env(HOLD_DATABASE)
set power_run $::env(HOLD_SIGNOFF)
set cell_list $::env(HOLD_LIST)
read_db $database
set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]

# Hold repair names each cell it inserts hold<N>
proc is_hold {inst} {
  regexp {^hold[0-9]+$} [$inst getName]
}

proc is_bterm {object} {
  string match *dbBTerm* $object
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  error "[$inst getName] has no connected input"
}

# Pins and ports at the end of a run of hold cells
proc hold_ends {inst} {
  set ends {}
  set queue [list $inst]
  while {[llength $queue]} {
    set queue [lassign $queue cell]
    foreach out [$cell getITerms] {
      if {![$out isOutputSignal] || [$out getNet] eq "NULL"} continue
      foreach iterm [[$out getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[is_hold [$iterm getInst]]} {
          lappend queue [$iterm getInst]
        } else {
          lappend ends $iterm
        }
      }
      lappend ends {*}[[$out getNet] getBTerms]
    }
  }
  if {![llength $ends]} {
    error "hold cell [$inst getName] drives nothing"
  }
  return $ends
}

# Driving pin or port of a net, behind hold cells, buffers and inverters
proc net_source {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
          return $bterm
        }
      }
      error "net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    if {![is_hold $inst] && ![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      return $driver
    }
    set net [input_net $inst]
  }
  error "net [$net getName]: more than 64 repeaters in a row"
}

proc end_class {end} {
  if {[is_bterm $end]} {
    return [expr {[string match scan_out* [$end getName]] ? "scan" : "port"}]
  }
  set master [[$end getInst] getMaster]
  if {[$master getName] eq $::sram_master} {
    return sram
  }
  if {[string match SDF* [$master getName]] && [[$end getMTerm] getName] eq "SI"} {
    return scan
  }
  return register
}

proc pin_name {pin} {
  if {[is_bterm $pin]} {
    return [$pin getName]
  }
  return "[string map {\\ {}} [[$pin getInst] getName]]/[[$pin getMTerm] getName]"
}

# Clock leaf of a flop: the cell that drives its clock pin
proc leaf_of {inst} {
  set clock [[$inst findITerm CLK] getNet]
  foreach iterm [$clock getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getName]
    }
  }
  return [[lindex [$clock getBTerms] 0] getName]
}

# Class of every hold cell
# A port class takes any run that starts at a functional input or ends at a
# functional output. Otherwise the ends decide, and a run whose ends fall in
# more than one class goes to the first of sram, scan, register.
set classes {scan sram register port}
array set title {scan "scan path" sram "SRAM input" register "register to register" port "port"}
set hold_cells {}
foreach inst [$block getInsts] {
  if {[is_hold $inst]} {
    lappend hold_cells $inst
  }
}
set class_of [dict create]
set path_of [dict create]
set mixed 0
foreach inst $hold_cells {
  set source [net_source [input_net $inst]]
  set ends [hold_ends $inst]
  dict set path_of [$inst getName] [list [pin_name $source] [pin_name [lindex $ends 0]] [llength $ends]]
  set end_classes [lsort -unique [lmap end $ends { end_class $end }]]
  if {[llength $end_classes] > 1} {
    incr mixed
  }
  if {[is_bterm $source] && ![string match scan_in* [$source getName]]} {
    set class port
  } elseif {"port" in $end_classes} {
    set class port
  } else {
    foreach class {sram scan register} {
      if {$class in $end_classes} break
    }
  }
  dict set class_of [$inst getName] $class
}

# Workload power by instance, and the total of the same sign-off run
# The total is taken from the run's figures, since it adds the SRAMs' stated
# power to what the instance table holds.
set power_of [dict create]
set table_power 0.0
set total_power 0.0
if {$power_run ne ""} {
  set power_table $power_run/power/instances.tsv
  set power_report $power_run/report.json
  foreach file [list $power_table $power_report] {
    if {![file exists $file]} {
      error "no $file: run signoff --only power into $power_run first"
    }
  }
  set handle [open $power_report]
  set text [read $handle]
  close $handle
  if {![regexp {"figures": \{[^\}]*"power_mw": ([0-9.eE+-]+)} $text -> total_mw]} {
    error "$power_report has no power_mw figure"
  }
  set total_power [expr {$total_mw * 1e-3}]
  set handle [open $power_table]
  gets $handle header
  set columns [split $header \t]
  set name_column [lsearch $columns instance]
  set power_column [lsearch $columns total_w]
  if {$name_column < 0 || $power_column < 0} {
    error "power table $power_table: no instance or total_w column in '$header'"
  }
  while {[gets $handle line] >= 0} {
    set fields [split $line \t]
    set name [string map {\\ {}} [lindex $fields $name_column]]
    set watts [lindex $fields $power_column]
    if {![string is double -strict $watts]} {
      error "power table $power_table: unreadable line '$line'"
    }
    dict set power_of $name $watts
    set table_power [expr {$table_power + $watts}]
  }
  close $handle
  set listed [llength [lsearch -all -regexp [dict keys $power_of] {^hold[0-9]+$}]]
  if {$listed != [llength $hold_cells]} {
    error "power table $power_table lists $listed hold cells, the database has [llength $hold_cells]: not the same layout"
  }
}

# Sums by class
foreach class $classes {
  set count($class) 0
  set area($class) 0.0
  set power($class) 0.0
}
set unpowered 0
set list_file [open $cell_list w]
puts $list_file "cell\tmaster\tclass\tsource\tfirst end\tends"
foreach inst $hold_cells {
  set name [$inst getName]
  set class [dict get $class_of $name]
  set master [$inst getMaster]
  incr count($class)
  set area($class) [expr {$area($class) + double([$master getWidth]) * [$master getHeight] / $microns / $microns}]
  if {$power_run ne ""} {
    if {[dict exists $power_of $name]} {
      set power($class) [expr {$power($class) + [dict get $power_of $name]}]
    } else {
      incr unpowered
    }
  }
  puts $list_file [join [list $name [$master getName] $class {*}[dict get $path_of $name]] \t]
}
close $list_file
if {$unpowered} {
  error "$unpowered hold cells are missing from $power_table"
}

# Cell area of the design without fill and taps
set design_area 0.0
set design_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match FILLER* [$master getName]] || [string match TAP* [$master getName]]} continue
  incr design_cells
  set design_area [expr {$design_area + double([$master getWidth]) * [$master getHeight] / $microns / $microns}]
}

set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $microns / $microns}]
puts "database $database"
puts [format "design: %d cells, %.1f um2 of cells and SRAMs, %.1f%% of the core" \
  $design_cells $design_area [expr {100 * $design_area / $core_area}]]
if {$power_run eq ""} {
  puts "design: workload power not read"
} else {
  puts [format "design: workload power %.2f mW, %.2f mW of it in the instance table (%s)" \
    [expr {$total_power * 1e3}] [expr {$table_power * 1e3}] $power_run]
}
puts [format "%-26s %7s %10s %10s %8s" class cells "area um2" "power mW" "share %"]
set all_count 0
set all_area 0.0
set all_power 0.0
foreach class $classes {
  incr all_count $count($class)
  set all_area [expr {$all_area + $area($class)}]
  set all_power [expr {$all_power + $power($class)}]
}
foreach class [concat $classes all] {
  if {$class eq "all"} {
    lassign [list "all hold cells" $all_count $all_area $all_power] label cells cell_area cell_power
  } else {
    lassign [list $title($class) $count($class) $area($class) $power($class)] label cells cell_area cell_power
  }
  if {$power_run eq ""} {
    puts [format "hold %-21s %7d %10.1f %10s %8s" $label $cells $cell_area "not read" "not read"]
  } else {
    puts [format "hold %-21s %7d %10.1f %10.3f %8.2f" $label $cells $cell_area [expr {$cell_power * 1e3}] [expr {100.0 * $cell_power / $total_power}]]
  }
}
puts "hold cells whose ends fall in more than one class: $mixed"

# Scan links and clock leaves
# Every scan input is traced back to the flop or port that launches into it,
# and a link counts as shared when both flops hang on one clock leaf.
set links(shared) 0
set links(crossing) 0
set link_holds(shared) 0
set link_holds(crossing) 0
set link_of [dict create]
set tied_scan_inputs 0
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm SI] getNet]
  if {$net eq "NULL"} {
    error "scan input of [$inst getName] is open"
  }
  set source [net_source $net]
  if {[is_bterm $source]} continue
  # A spare flop of release 1.3 is on no chain: its scan input is tied low.
  if {[[[$source getInst] getMaster] getType] eq "CORE_TIELOW"} {
    incr tied_scan_inputs
    continue
  }
  set kind [expr {[leaf_of [$source getInst]] eq [leaf_of $inst] ? "shared" : "crossing"}]
  incr links($kind)
  dict set link_of [$inst getName] $kind
}
foreach inst $hold_cells {
  if {[dict get $class_of [$inst getName]] ne "scan"} continue
  foreach end [hold_ends $inst] {
    if {![is_bterm $end] && [dict exists $link_of [[$end getInst] getName]]} {
      incr link_holds([dict get $link_of [[$end getInst] getName]])
      break
    }
  }
}
puts [format "scan links on one leaf:    %6d, with %6d hold cells" $links(shared) $link_holds(shared)]
puts [format "scan links across leaves: %6d, with %6d hold cells" $links(crossing) $link_holds(crossing)]
puts "scan inputs held by a tie cell, on no chain: $tied_scan_inputs"
