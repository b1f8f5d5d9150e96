# Power grid (sourced by the floorplan)

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M5 offset
# The rows of an SRAM channel stop a halo short of both SRAMs, so their rails
# are about 10 um long and meet one or two M5 pairs. Where a rail met M5 only
# once, the channel's capture flops and SRAM clock buffers drew their current
# up to 5 um along M1 and M2, and at two lanes that gave the worst drop on both
# rails. The stock offset of 0.3 um stands where every channel gets two whole
# VSS and VDD pairs over its rows. Otherwise the offset moves to the middle of
# the widest range of offsets that does.
set m5_width 0.12
set m5_spacing 0.072
set m5_pitch 5.4
set m5_offset 0.3
set m5_step 0.012
set rail_ends {}
dict for {antenna sides} $channels {
  lassign $sides channel_left channel_right
  set rail_left inf
  set rail_right -inf
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] >= round($channel_left * $dbu) && [$box xMax] <= round($channel_right * $dbu)} {
      set rail_left [expr {min($rail_left, [$box xMin] / double($dbu))}]
      set rail_right [expr {max($rail_right, [$box xMax] / double($dbu))}]
    }
  }
  if {$rail_left == inf} {
    error "no rows in the channel of pair $antenna"
  }
  lappend rail_ends [list $rail_left $rail_right]
}

# Fewest whole M5 pairs over the rails of any channel, at this offset
proc channel_pairs {offset} {
  set pair_width [expr {2 * $::m5_width + $::m5_spacing}]
  set first [expr {$::core_left + $offset - $::m5_width / 2}]
  set fewest inf
  foreach ends $::rail_ends {
    lassign $ends rail_left rail_right
    set low [expr {int(ceil(($rail_left - $first) / $::m5_pitch - 1e-9))}]
    set high [expr {int(floor(($rail_right - $pair_width - $first) / $::m5_pitch + 1e-9))}]
    set fewest [expr {min($fewest, max(0, $high - $low + 1))}]
  }
  return $fewest
}

if {[channel_pairs $m5_offset] < 2} {
  set best_length 0
  set run_start -1
  set steps [expr {int(round($m5_pitch / $m5_step))}]
  for {set step 0} {$step <= $steps} {incr step} {
    if {$step < $steps && [channel_pairs [expr {$step * $m5_step}]] >= 2} {
      if {$run_start < 0} {
        set run_start $step
      }
      continue
    }
    if {$run_start >= 0 && $step - $run_start > $best_length} {
      set best_length [expr {$step - $run_start}]
      set m5_offset [expr {($run_start + ($best_length - 1) / 2) * $m5_step}]
    }
    set run_start -1
  }
  if {$best_length == 0} {
    error "no M5 offset gives every SRAM channel two strap pairs"
  }
}
puts [format "M5 offset %.3f um, at least %d strap pairs a channel" $m5_offset [channel_pairs $m5_offset]]

# Core grid
# The M7 straps are the block's supply pins. M8 and M9 stay empty for the
# baseband's grid, which lands on them.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0 -extend_to_core_ring
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's default V6 arrays put cuts 34 nm apart, under the 45 nm rule.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}

# SRAMs
# Their supply pins are M4 bars across the whole macro; the core M5 straps
# pass over them and drop a via at every crossing.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_master -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen
