# Pins by edge, from the data flow (sourced by the floorplan)

set die_box [$block getDieArea]
set die_right [expr {[$die_box xMax] / double($dbu)}]
set die_top [expr {[$die_box yMax] / double($dbu)}]

proc pin_bits {pattern} {
  set names {}
  foreach bterm [$::block getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  lsort -dictionary $names
}

proc spread_pins {names layer edge from to} {
  set count [llength $names]
  if {$count == 0} {
    error "no pins for $edge edge between $from and $to"
  }
  set step [expr {($to - $from) / double($count)}]
  set i 0
  foreach name $names {
    set along [expr {$from + ($i + 0.5) * $step}]
    switch $edge {
      north { set location [list $along $::die_top] }
      south { set location [list $along 0] }
      east { set location [list $::die_right $along] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    incr i
  }
}

# Tone stream, north
# The 32 bits of antenna a stand above the channel of SRAM pair a, where its
# packing registers sit. The handshake pins sit at the middle of the edge.
foreach antenna {0 1 2 3} {
  lassign [dict get $channels $antenna] channel_left channel_right
  set bits {}
  for {set b [expr {32 * $antenna}]} {$b < 32 * $antenna + 32} {incr b} {
    lappend bits "tone_tdata\[$b\]"
  }
  spread_pins $bits $north_pin_layer north [expr {$channel_left + 1}] [expr {$channel_right - 1}]
}
set middle [expr {$die_right / 2.0}]
spread_pins {tone_tvalid tone_tready tone_tlast} $north_pin_layer north [expr {$middle - 1.5}] [expr {$middle + 1.5}]

# Estimate port, control and AXI4-Lite, east
# They share the edge below the SRAM row, the estimate port to the south.
set east_pins {}
foreach pattern {est_* ctl_* axil_*} {
  lappend east_pins {*}[pin_bits $pattern]
}
spread_pins $east_pins $east_pin_layer east [expr {$core_margin + 4}] [expr {$sram_y - 4}]

# Clocks and resets, southwest corner
spread_pins {clk_core clk_cfg rst_core_n rst_cfg_n} $clock_pin_layer south [expr {$core_margin + 2}] [expr {$core_margin + 6}]

# Scan, south
# Chain i enters and leaves at the i-th sixteenth of the edge. The stitching
# gives chain i the flops of the i-th strip, so its wires stay short.
set strip [expr {($die_right - 20.0) / $scan_chains}]
for {set i 0} {$i < $scan_chains} {incr i} {
  set left [expr {10.0 + $i * $strip}]
  spread_pins [list "scan_in\[$i\]" "scan_out\[$i\]"] $south_pin_layer south $left [expr {$left + 2.0}]
}
set static_left [expr {10.0 + ($scan_chains / 2 + 0.5) * $strip}]
spread_pins {scan_en test_mode} $south_pin_layer south $static_left [expr {$static_left + 2.0}]

foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0 || [[lindex [$bterm getBPins] 0] getPlacementStatus] eq "NONE"} {
    error "pin [$bterm getName] has no place"
  }
}
