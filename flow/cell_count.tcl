# Cell count of a netlist by unit and kind: tclsh flow/cell_count.tcl NETLIST REPORT
# A unit is the top-level instance that a cell's name begins with, and cells
# of the top itself count as "top". Inside u_datapath the next level counts.
# The derivative's top holds the whole design as u_cfo, which is left out.

lassign $argv netlist report
set units {}
set totals {}
set vt_slvt 0
set all 0
set in [open $netlist]
while {[gets $in line] >= 0} {
  if {![regexp {^\s+([A-Za-z0-9_]+)\s+\\?(\S+)\s+\($} $line -> cell name]} continue
  if {$cell eq "module"} continue
  if {[string match fakeram* $cell]} {
    set kind macro
  } elseif {[regexp {^(S?DFF|SDF)} $cell]} {
    set kind flop
  } elseif {[string match ICG* $cell]} {
    set kind gate
  } else {
    set kind logic
  }
  regsub {^u_cfo\.} $name {} name
  set parts [split $name .]
  set unit [lindex $parts 0]
  if {$unit eq "u_datapath" && [llength $parts] > 2} {
    set unit [join [lrange $parts 0 1] .]
    regsub {\[[0-9]+\]} $unit {} unit
  }
  if {![string match u_* $unit] || [llength $parts] == 1} {
    set unit top
  }
  regsub {^u_sram_a[0-3]_s[12]$} $unit {u_sram_*} unit
  dict incr units $unit,$kind
  dict incr units $unit,all
  dict incr totals $kind
  incr all
  if {[string match *_ASAP7_75t_SL $cell]} {
    incr vt_slvt
  }
}
close $in

set out [open $report w]
puts $out [format "%-28s %8s %8s %8s %8s %8s" unit cells flops logic gates macros]
proc count_row {counts prefix} {
  set row {}
  foreach kind {all flop logic gate macro} {
    lappend row [expr {[dict exists $counts $prefix$kind] ? [dict get $counts $prefix$kind] : 0}]
  }
  return $row
}

set names [lsort -unique [lmap key [dict keys $units] { lindex [split $key ,] 0 }]]
foreach unit $names {
  puts $out [format "%-28s %8d %8d %8d %8d %8d" $unit {*}[count_row $units $unit,]]
}
dict set totals all $all
puts $out [format "%-28s %8d %8d %8d %8d %8d" total {*}[count_row $totals ""]]
puts $out [format "SLVT cells: %d of %d (%.1f%%)" $vt_slvt $all [expr {100.0 * $vt_slvt / $all}]]
close $out
