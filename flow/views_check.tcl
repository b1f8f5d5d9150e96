# Read the abstract LEF and both Liberty models back and hold them to the routed design

source flow/settings.tcl
set out $::env(VIEWS_DIR)
set lef_file $::env(VIEWS_LEF)
set liberty [dict create ss $::env(VIEWS_SS_LIB) ff $::env(VIEWS_FF_LIB)]
set failures {}
proc fail {message} {
  puts "FAIL $message"
  lappend ::failures $message
}

# Ports and outline of the routed design
set ports [dict create]
set open_ports {}
set handle [open $out/ports.txt]
foreach line [split [string trim [read $handle]] "\n"] {
  lassign $line kind name direction use pins
  if {$kind eq "outline"} {
    set outline [list $name $direction]
  } elseif {$kind eq "port" && $use eq "SIGNAL"} {
    dict set ports $name $direction
    if {$pins == 0} {
      lappend open_ports $name
    }
  } elseif {$kind ne "port"} {
    error "ports.txt: unparsed line: $line"
  }
}
close $handle
if {![info exists outline] || [dict size $ports] == 0} {
  error "ports.txt holds no outline or no signal ports"
}
puts "design: [dict size $ports] signal ports, outline $outline um"

# Abstract LEF
read_lef $tech_lef
read_lef -library $lef_file
set master [[ord::get_db] findMaster $top]
if {$master eq "NULL"} {
  error "$lef_file has no macro $top"
}
set micron [expr {double([[ord::get_db] getDbuPerMicron])}]
set width [expr {[$master getWidth] / $micron}]
set height [expr {[$master getHeight] / $micron}]
puts "lef: class [$master getType], size $width x $height um"
if {[$master getType] ne "BLOCK"} {
  fail "lef class [$master getType], expected BLOCK"
}
if {abs($width - [lindex $outline 0]) > 0.001 || abs($height - [lindex $outline 1]) > 0.001} {
  fail "lef size $width x $height differs from the outline $outline"
}

set signal_layers {M1 M2 M3 M4 M5 M6 M7}
set lef_pins [dict create]
set supplies {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  if {[$mterm getSigType] in {POWER GROUND}} {
    lappend supplies $name
    continue
  }
  dict set lef_pins $name 1
  if {![dict exists $ports $name]} {
    fail "lef pin $name is no port of the design"
    continue
  }
  if {[string tolower [$mterm getIoType]] ne [dict get $ports $name]} {
    fail "lef pin $name is [$mterm getIoType], the port is [dict get $ports $name]"
  }
  set shapes 0
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      incr shapes
      set layer [[$box getTechLayer] getName]
      if {$layer ni $signal_layers} {
        fail "lef pin $name has a shape on $layer"
      }
      set left [expr {[$box xMin] / $micron}]
      set bottom [expr {[$box yMin] / $micron}]
      set right [expr {[$box xMax] / $micron}]
      set top_edge [expr {[$box yMax] / $micron}]
      if {$left > 0.001 && $bottom > 0.001 && $width - $right > 0.001 && $height - $top_edge > 0.001} {
        fail "lef pin $name has a shape off the edge"
      }
    }
  }
  if {$shapes == 0} {
    fail "lef pin $name has no shape"
  }
}
foreach name [dict keys $ports] {
  if {![dict exists $lef_pins $name]} {
    fail "port $name has no lef pin"
  }
}
puts "lef: [dict size $lef_pins] signal pins, supplies [lsort $supplies]"
if {[lsort $supplies] ne {VDD VSS}} {
  fail "lef supplies [lsort $supplies], expected VDD VSS"
}

set blocked {}
foreach box [$master getObstructions] {
  set layer [$box getTechLayer]
  if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
    lappend blocked [$layer getName]
  }
}
set blocked [lsort -unique $blocked]
puts "lef: obstructions on $blocked"
foreach layer $signal_layers {
  if {$layer ni $blocked} {
    fail "lef has no obstruction on $layer"
  }
}
foreach layer $blocked {
  if {$layer ni $signal_layers} {
    fail "lef blocks $layer, which the top keeps for its grid"
  }
}

# Liberty pins, one library per corner
define_corners ss ff
dict for {corner file} $liberty {
  read_liberty -corner $corner $file
}
dict for {corner file} $liberty {
  set cell [get_lib_cells -quiet ${top}_$corner/$top]
  if {$cell eq ""} {
    fail "$file has no cell ${top}_$corner/$top"
    continue
  }
  set names [dict create]
  foreach pin [get_lib_pins ${top}_$corner/$top/*] {
    set name [get_name $pin]
    set direction [get_property $pin direction]
    if {[dict exists $ports $name]} {
      dict set names $name 1
      if {$direction ne [dict get $ports $name]} {
        fail "liberty $corner pin $name is $direction, the port is [dict get $ports $name]"
      }
    } elseif {[llength [dict filter $ports key "$name\\\[*"]] == 0} {
      fail "liberty $corner pin $name is no port of the design"
    }
  }
  foreach name [dict keys $ports] {
    if {![dict exists $names $name]} {
      fail "port $name has no pin in the $corner liberty"
    }
  }
  puts "liberty $corner: [dict size $names] pins of [dict size $ports] ports"
}

# Clock-to-output at SS against FF
# A wrapper netlist instantiates the model with every port brought out, and
# each output is timed at the SDC's 8 fF load with propagated clocks, so the
# arcs include the clock tree paths of the model.
set widths [dict create]
dict for {name direction} $ports {
  if {[regexp {^(.*)\[([0-9]+)\]$} $name -> base bit]} {
    dict lappend widths $base $bit
  } else {
    dict set widths $name {}
  }
}
set wrapper [open $out/check/wrapper.v w]
puts $wrapper "module ${top}_wrapper ("
set declarations {}
set connections {}
dict for {base bits} $widths {
  set direction [dict get $ports [expr {[llength $bits] ? "$base\[[lindex $bits 0]\]" : $base}]]
  if {[llength $bits]} {
    set msb [tcl::mathfunc::max {*}$bits]
    if {[llength $bits] != $msb + 1 || [tcl::mathfunc::min {*}$bits] != 0} {
      error "bus $base has bits [lsort -integer $bits], not 0 to $msb"
    }
    lappend declarations "  $direction \[$msb:0\] $base"
  } else {
    lappend declarations "  $direction $base"
  }
  lappend connections "    .$base\($base\)"
}
puts $wrapper "[join $declarations ",\n"]\n);"
puts $wrapper "  $top u_block (\n[join $connections ",\n"]\n  );\nendmodule"
close $wrapper
read_verilog $out/check/wrapper.v
link_design ${top}_wrapper

create_clock -name clk_core -period 893 [get_ports clk_core]
create_clock -name clk_cfg -period 1786 [get_ports clk_cfg]
set_propagated_clock [all_clocks]
set_load 8 [all_outputs]
set_output_delay 0 -clock clk_core [all_outputs]
set_output_delay 0 -clock clk_cfg -add_delay [all_outputs]

set compared 0
set report [open $out/check/clock_to_output.rpt w]
puts $report [format "%-20s %9s %9s" output "SS (ps)" "FF (ps)"]
foreach port [lsort -dictionary [lmap output [all_outputs] {get_name $output}]] {
  set arrival [dict create]
  foreach corner {ss ff} {
    set ends [find_timing_paths -to [get_ports $port] -corner $corner -path_delay max]
    if {[llength $ends]} {
      set points [get_property [lindex $ends 0] points]
      dict set arrival $corner [get_property [lindex $points end] arrival]
    }
  }
  if {[dict size $arrival] < 2} {
    fail "$port lacks a clocked arc at a corner (found at: [expr {[dict size $arrival] ? [dict keys $arrival] : "none"}])"
    continue
  }
  incr compared
  set slow [dict get $arrival ss]
  set fast [dict get $arrival ff]
  puts $report [format "%-20s %9.1f %9.1f" $port $slow $fast]
  if {$slow <= $fast} {
    fail [format "%s clock-to-output %.1f ps at SS, not slower than %.1f ps at FF" $port $slow $fast]
  }
}
close $report
puts "clock-to-output: $compared outputs slower at SS than at FF"

# Setup checks on the functional inputs
# Clocks, resets and the scan and test pins are left out, since the
# functional mode holds the last two constant, and so are inputs that the
# design leaves unconnected (the byte-lane bits of the AXI4-Lite addresses).
puts "unconnected ports: $open_ports"
set functional_inputs {}
foreach port [all_inputs] {
  set name [get_name $port]
  if {$name in $open_ports} continue
  if {![string match {clk_*} $name] && ![string match {rst_*} $name] && ![string match {scan_*} $name] && $name ne "test_mode"} {
    lappend functional_inputs $name
  }
}
set_input_delay 0 -clock clk_core [get_ports $functional_inputs]
set_input_delay 0 -clock clk_cfg -add_delay [get_ports $functional_inputs]
foreach name $functional_inputs {
  foreach corner {ss ff} {
    if {![llength [find_timing_paths -from [get_ports $name] -corner $corner -path_delay max]]} {
      fail "input $name has no setup check at $corner"
    }
  }
}
puts "inputs: [llength $functional_inputs] functional inputs checked for a setup arc at both corners"

if {[llength $failures]} {
  error "views check: [llength $failures] failures"
}
puts "views check: ok"
