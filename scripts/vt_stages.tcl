# SLVT cells at each stage of the flow (make vt-stages): tclsh scripts/vt_stages.tcl BUILD TOP REPORT

lassign $argv build top report
set stages {synth floorplan global_place place cts route eco}

# Instance name to master
# Names lose their escapes, so that the netlist's \a[0] and the DEF's a\[0\]
# meet as a[0].
proc netlist_cells {path} {
  set cells [dict create]
  set in [open $path]
  while {[gets $in line] >= 0} {
    if {![regexp {^\s+([A-Za-z0-9_]+)\s+\\?(\S+)\s+\($} $line -> master name]} continue
    if {$master eq "module"} continue
    dict set cells $name $master
  }
  close $in
  return $cells
}

proc def_cells {path} {
  set cells [dict create]
  set declared -1
  set in [open $path]
  while {[gets $in line] >= 0} {
    if {[regexp {^COMPONENTS (\d+) ;} $line -> declared]} break
  }
  while {[gets $in line] >= 0} {
    if {[string match "END COMPONENTS*" $line]} break
    if {![regexp {^\s*- (\S+) (\S+) } $line -> name master]} {
      close $in
      error "$path: component line not understood: $line"
    }
    dict set cells [string map {\\ {}} $name] $master
  }
  close $in
  if {$declared < 0 || [dict size $cells] != $declared} {
    error "$path: [dict size $cells] components read, the file declares $declared"
  }
  return $cells
}

# Kind and threshold voltage of a master
# Fill and taps carry no logic and are counted apart, as make check-vt does.
proc classify {master} {
  if {$master eq "fakeram_256x128"} {
    return {macro -}
  }
  if {![regexp {^(\S+)_ASAP7_75t_(L|SL|R)$} $master -> base vt]} {
    error "master $master has no threshold voltage that the kit names"
  }
  set kind [expr {[regexp {^(FILLER|TAPCELL)} $base] ? "physical" : "logic"}]
  list $kind $vt
}

set rows {}
set moves {}
set new_kinds [dict create]
set previous {}
foreach stage $stages {
  if {$stage eq "synth"} {
    set path $build/synth/$top.synth.v
  } else {
    set path $build/$stage/$top.def
  }
  if {![file exists $path]} {
    error "no $stage netlist or DEF at $path"
  }
  set cells [expr {$stage eq "synth" ? [netlist_cells $path] : [def_cells $path]}]
  if {![dict size $cells]} {
    error "$path holds no cell"
  }

  set count [dict create logic 0 logic,SL 0 physical 0 physical,SL 0 macro 0 hold 0]
  set slvt {}
  dict for {name master} $cells {
    lassign [classify $master] kind vt
    dict incr count $kind
    if {$vt eq "SL"} {
      dict incr count $kind,SL
      if {$kind eq "logic"} {
        dict set slvt $name $master
      }
    }
    # Hold repair names its cells hold<N>.
    if {[regexp {^hold\d+$} $name]} {
      dict incr count hold
    }
  }
  lappend rows [list $stage $count]

  # SLVT cells of the stage before: still SLVT, now LVT, or gone
  if {$stage ne "synth"} {
    set kept 0
    set to_lvt 0
    set same_size 0
    set removed 0
    dict for {name master} $previous {
      if {![dict exists $cells $name]} {
        incr removed
      } elseif {[dict exists $slvt $name]} {
        incr kept
      } else {
        set now [dict get $cells $name]
        if {[lindex [classify $now] 1] ne "L"} {
          error "$name: $master became $now at $stage"
        }
        incr to_lvt
        if {[regsub {_SL$} $master _L] eq $now} {
          incr same_size
        }
      }
    }
    set added [expr {[dict size $slvt] - $kept}]
    lappend moves [list $stage [dict size $previous] $kept $to_lvt $same_size $removed $added]

    # New SLVT cells by master and by the first words of their names, such as
    # clkbuf_0 for the root buffer of a clock tree
    dict for {name master} $slvt {
      if {[dict exists $previous $name]} continue
      set words [lrange [split [lindex [split $name .] end] _] 0 1]
      set kind [join [lmap word $words { regsub {([A-Za-z])\d+$} $word {\1} }] _]
      dict incr new_kinds "$stage $master $kind"
    }
  }
  set previous $slvt
}

set out [open $report w]
puts $out "SLVT cells of $top by stage, from $build"
puts $out ""
puts $out "Cells are all but fill, taps and SRAMs. Hold cells are counted among them."
puts $out [format "%-13s %8s %8s %8s %8s %10s %10s %10s" stage cells SLVT "SLVT %" hold "fill+taps" "SLVT fill" "% with fill"]
foreach row $rows {
  lassign $row stage count
  set cells [dict get $count logic]
  set all [expr {$cells + [dict get $count physical]}]
  set all_slvt [expr {[dict get $count logic,SL] + [dict get $count physical,SL]}]
  puts $out [format "%-13s %8d %8d %7.2f%% %8d %10d %10d %9.2f%%" $stage $cells [dict get $count logic,SL] \
    [expr {100.0 * [dict get $count logic,SL] / $cells}] [dict get $count hold] \
    [dict get $count physical] [dict get $count physical,SL] [expr {100.0 * $all_slvt / $all}]]
}
puts $out ""
puts $out "SLVT cells of the stage before, by name: still SLVT, now LVT (of them the same function and"
puts $out "size), or gone; and SLVT cells that the stage added or took from LVT."
puts $out [format "%-13s %8s %8s %8s %10s %8s %8s" stage before kept "to LVT" "same size" removed new]
foreach move $moves {
  puts $out [format "%-13s %8d %8d %8d %10d %8d %8d" {*}$move]
}
puts $out ""
puts $out "New SLVT cells by master and name"
puts $out [format "%-13s %-24s %-16s %8s" stage master name cells]
dict for {key cells} $new_kinds {
  puts $out [format "%-13s %-24s %-16s %8d" {*}$key $cells]
}
if {![dict size $new_kinds]} {
  puts $out "none"
}
close $out
puts "vt stages: $report"
