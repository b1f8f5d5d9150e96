# Floorplan: outline, SRAM row, keep-outs, taps, pins, power grid, scan swap

source flow/setup.tcl
load_netlist $flow_dir/synth/$top.synth.v
read_constraints

set dbu [$block getDefUnits]

# Size the core
# Every flop but the synchronizers' becomes its scan twin, so the twin's area
# is counted here. The outline is then fixed before any repair buffers exist.
set twin_of [dict create {*}$scan_twins]
proc scan_area {inst} {
  set master [$inst getMaster]
  if {[regexp {^(DFFHQNx[0-9])_ASAP7_75t_(.*)$} [$master getName] -> flop vt] && [dict exists $::twin_of $flop]} {
    set master [$::db findMaster [dict get $::twin_of $flop]_ASAP7_75t_$vt]
  }
  expr {[$master getWidth] * [$master getHeight] / double($::dbu * $::dbu)}
}
set cell_area 0.0
set macro_area 0.0
set srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master getName] eq $sram_master} {
      lappend srams $inst
    }
    continue
  }
  set cell_area [expr {$cell_area + [scan_area $inst]}]
}
if {[llength $srams] != 8} {
  error "expected 8 SRAM macros, found [llength $srams]"
}

set row_height 0.27
set site_width 0.054

# The die is the 3:2 outline. With a margin m on every side and aspect r the
# core obeys w = r h + c with c = 2 m (r - 1), and w h = A, which gives h.
# The rows then set
# the die's height, the die's width follows it exactly, and the east and west
# margins take up what the site grid leaves.
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set offset [expr {2 * $core_margin * ($aspect - 1)}]
set core_height [expr {(sqrt($offset * $offset + 4 * $aspect * $core_area) - $offset) / (2 * $aspect)}]
if {$sram_gates || $lanes == 2} {
  # The outline of release 1.0 or of release 1.1
  set core_height [expr {$frozen_die_height - 2 * $core_margin}]
}
set rows [expr {int(round($core_height / $row_height))}]
set core_height [expr {$rows * $row_height}]
set die_height [expr {$core_height + 2 * $core_margin}]
set die_width [expr {round($aspect * $die_height * 1000) / 1000.0}]
set sites [expr {int(floor(($die_width - 2 * $core_margin) / $site_width))}]
set core_width [expr {$sites * $site_width}]
set side_margin [expr {round(($die_width - $core_width) / 2 * 1000) / 1000.0}]
set die_width [expr {$core_width + 2 * $side_margin}]
puts [format "die %.3f x %.3f um, core %.2f x %.2f um, cells %.0f um2, macros %.0f um2, utilization %.3f" \
  $die_width $die_height $core_width $core_height $cell_area $macro_area \
  [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $side_margin $core_margin [expr {$side_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $tracks_script
set_routing_layers -signal M2-M7

# SRAM row
# Four pairs along the north edge in the order of pair_order, antenna 0 in the
# west. In each pair the symbol 1 SRAM is mirrored so that both pin edges face
# the channel between them.
set sram_master_db [$db findMaster $sram_master]
set sram_width [expr {[$sram_master_db getWidth] / double($dbu)}]
set sram_height [expr {[$sram_master_db getHeight] / double($dbu)}]
set pair_width [expr {2 * $sram_width + $sram_channel}]
set pitch [expr {$core_width / 4.0}]
if {$pitch < $pair_width + 2 * $sram_halo} {
  error [format "core width %.2f um leaves no room for four SRAM pairs of %.2f um" $core_width $pair_width]
}
set core_left $side_margin
set core_top [expr {$core_margin + $core_height}]
# The SRAM pins are M4 bars on the macro's 48 nm grid, so the macros stand on
# multiples of the M4 and M5 track pitch, or the router finds no way into them.
set track_pitch 0.048
set sram_y [expr {floor(($core_top - $sram_height) / $track_pitch) * $track_pitch}]
set channels {}
foreach inst $srams {
  set name [$inst getName]
  if {![regexp {u_sram_a([0-3])_s([12])} $name -> antenna symbol]} {
    error "SRAM $name does not follow u_sram_a<A>_s<S>"
  }
  set slot [lsearch -exact $pair_order $antenna]
  set pair_left [expr {$core_left + ($slot + 0.5) * $pitch - $pair_width / 2.0}]
  set pair_left [expr {round($pair_left / $track_pitch) * $track_pitch}]
  if {$symbol == 1} {
    place_macro -macro_name $name -location [list $pair_left $sram_y] -orientation MY -exact
  } else {
    set second_left [expr {round(($pair_left + $sram_width + $sram_channel) / $track_pitch) * $track_pitch}]
    place_macro -macro_name $name -location [list $second_left $sram_y] -orientation R0 -exact
  }
  $inst setPlacementStatus FIRM
  set second_left [expr {round(($pair_left + $sram_width + $sram_channel) / $track_pitch) * $track_pitch}]
  dict set channels $antenna [list [expr {$pair_left + $sram_width}] $second_left]
}

# Keep-outs
# The strips between the backs of the pairs, and at the core ends, are blocked
# down to the halo below the SRAMs. Only the channels hold cells.
set keepout_bottom [expr {$core_margin + floor(($sram_y - $sram_halo - $core_margin) / $row_height) * $row_height}]
set strip_left $core_left
foreach antenna $pair_order {
  lassign [dict get $channels $antenna] channel_left channel_right
  set pair_left [expr {$channel_left - $sram_width}]
  odb::dbBlockage_create $block \
    [expr {round($strip_left * $dbu)}] [expr {round($keepout_bottom * $dbu)}] \
    [expr {round($pair_left * $dbu)}] [expr {round($core_top * $dbu)}]
  set strip_left [expr {$channel_right + $sram_width}]
}
odb::dbBlockage_create $block \
  [expr {round($strip_left * $dbu)}] [expr {round($keepout_bottom * $dbu)}] \
  [expr {round(($core_left + $core_width) * $dbu)}] [expr {round($core_top * $dbu)}]
cut_rows -halo_width_x $sram_halo -halo_width_y $sram_halo
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach blockage [$block getBlockages] {
    set keepout [$blockage getBBox]
    if {[$box xMin] >= [$keepout xMin] && [$box xMax] <= [$keepout xMax] && [$box yMin] >= [$keepout yMin] && [$box yMax] <= [$keepout yMax]} {
      odb::dbRow_destroy $row
      break
    }
  }
}

# Taps
# Every row piece gets a tap at both ends and every tap_pitch between them, so
# the short rows of the SRAM channels are covered too.
set tap [$db findMaster $tap_master]
set tap_width [$tap getWidth]
set site_dbu [expr {round($site_width * $dbu)}]
set pitch_sites [expr {int($tap_pitch / $site_width)}]
set tap_count 0
set blockages {}
foreach blockage [$block getBlockages] {
  lappend blockages [$blockage getBBox]
}
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_left [$box xMin]
  set row_right [$box xMax]
  set row_bottom [$box yMin]
  set row_sites [expr {($row_right - $row_left) / $site_dbu}]
  set tap_sites [expr {[$tap getWidth] / $site_dbu}]
  set places {}
  for {set s 0} {$s < $row_sites - $tap_sites} {incr s $pitch_sites} {
    lappend places $s
  }
  lappend places [expr {$row_sites - $tap_sites}]
  foreach s [lsort -integer -unique $places] {
    set x [expr {$row_left + $s * $site_dbu}]
    set blocked 0
    foreach bbox $blockages {
      if {$x + $tap_width > [$bbox xMin] && $x < [$bbox xMax] && $row_bottom < [$bbox yMax] && [$box yMax] > [$bbox yMin]} {
        set blocked 1
      }
    }
    if {$blocked} continue
    set inst [odb::dbInst_create $block $tap TAP_[incr tap_count]]
    $inst setOrient [$row getOrient]
    $inst setLocation $x $row_bottom
    $inst setPlacementStatus FIRM
  }
}
puts "taps placed: $tap_count"

source flow/pins.tcl
source flow/pdn.tcl
source flow/scan_swap.tcl

# SRAM control copies
# Each pair's address, write and enable copies, with the inverters behind
# them, are traced back from its SRAMs' control pins and held in a region at
# the top of the pair's own channel. Without it the placer left some copies
# in the next channel, up to 79 um from their SRAMs. The scan swap makes new
# instances, so this must follow it. The placer keeps every other cell out of
# a region, inclusive or not, so the region takes only the middle of the
# channel and leaves its sides to the port and hold buffers.
proc control_cells {pin} {
  set cells {}
  set net [$pin getNet]
  for {set depth 0} {$depth < 4} {incr depth} {
    if {$net eq "NULL"} {
      error "no net on the way back from [[$pin getInst] getName]/[[$pin getMTerm] getName]"
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      error "[$net getName] on [[$pin getInst] getName] has no driving cell"
    }
    lappend cells $driver
    set master [[$driver getMaster] getName]
    if {[string match SDF* $master]} {
      return $cells
    }
    if {![regexp {^(BUF|INV)} $master]} {
      error "[[$pin getInst] getName]/[[$pin getMTerm] getName] is driven by $master, not a flop"
    }
    set net [[$driver findITerm A] getNet]
  }
  error "no flop within $depth cells of [[$pin getInst] getName]/[[$pin getMTerm] getName]"
}

foreach antenna {0 1 2 3} {
  lassign [dict get $channels $antenna] channel_left channel_right
  set cells {}
  set pin_bottom inf
  foreach inst $srams {
    if {![string match "*u_sram_a${antenna}_s*" [$inst getName]]} continue
    foreach pin [$inst getITerms] {
      if {![regexp {^(ce_in|we_in|addr_in)} [[$pin getMTerm] getName]]} continue
      lappend cells {*}[control_cells $pin]
      set pin_bottom [expr {min($pin_bottom, [[$pin getBBox] yMin] / double($dbu))}]
    }
  }
  set cells [lsort -unique $cells]
  set flops [llength [lsearch -all [lmap cell $cells {[$cell getMaster] getName}] SDF*]]
  if {$flops != 11} {
    error "pair $antenna has $flops control flops, not 11"
  }

  set middle [expr {($channel_left + $channel_right) / 2}]
  set region_left [expr {round(($middle - $control_width / 2) / $site_width) * $site_width}]
  set region_right [expr {$region_left + $control_width}]
  set region_bottom [expr {$core_margin + floor(($pin_bottom - $control_margin - $core_margin) / $row_height) * $row_height}]
  dict set control_bottom $antenna $region_bottom
  set region [odb::dbRegion_create $block sram_control_pair$antenna]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region \
    [expr {round($region_left * $dbu)}] [expr {round($region_bottom * $dbu)}] \
    [expr {round($region_right * $dbu)}] [expr {round($core_top * $dbu)}]
  set group [odb::dbGroup_create $region sram_control_pair$antenna]
  foreach cell $cells {
    $group addInst $cell
  }
  puts [format "pair %d: %d control cells in x %.2f to %.2f, y %.2f to %.2f um" \
    $antenna [llength $cells] $region_left $region_right $region_bottom $core_top]
}

# Unit fences
# At two lanes, lane j reads antennas j and j + 2, whose pairs stand side by
# side, so lane 0 is fenced under the west half of the row and lane 1 under
# the east half. The coefficient unit and the canceller CFO set stand between
# the lanes, since both lanes take its coefficients. The lane band covers the
# middle two quarters of the core. Shorter, wider bands of two and a half
# and three quarters stretched each lane's multipliers and lost 39 and 22 ps
# of placed setup.
# The lane sum, accumulators and CORDIC are fenced south of them, and east
# of those the estimate sets, which take every CORDIC result. Each band
# is as tall as its cells need at the fence utilization, and each fence in a
# band is as wide as its share of the band's area. The fences hold through
# global placement only: the place stage removes them, so that repair, hold
# and clock buffers can stand among the units' cells.
proc unit_cells {pattern} {
  set cells {}
  set area 0.0
  foreach inst [$::block getInsts] {
    if {![regexp $pattern [$inst getName]] || [$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} continue
    lappend cells $inst
    set area [expr {$area + [scan_area $inst]}]
  }
  if {[llength $cells] == 0} {
    error "no cells match $pattern"
  }
  list $cells $area
}

proc snap_row {y} {
  expr {$::core_margin + floor(($y - $::core_margin) / $::row_height) * $::row_height}
}

proc snap_site {x} {
  expr {round($x / $::site_width) * $::site_width}
}

proc make_fence {name cells left right bottom top} {
  set region [odb::dbRegion_create $::block fence_$name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region \
    [expr {round($left * $::dbu)}] [expr {round($bottom * $::dbu)}] \
    [expr {round($right * $::dbu)}] [expr {round($top * $::dbu)}]
  set group [odb::dbGroup_create $region fence_$name]
  foreach cell $cells {
    $group addInst $cell
  }
}

# A band of fences from left to right below band_top; returns the band's bottom
proc fence_band {fences band_left band_right band_top} {
  set total 0.0
  foreach {name pattern} $fences {
    dict set units $name [unit_cells $pattern]
    set total [expr {$total + [lindex [dict get $units $name] 1]}]
  }
  set band_bottom [snap_row [expr {$band_top - $total / $::lane_fence_utilization / ($band_right - $band_left)}]]
  set left $band_left
  foreach {name pattern} $fences {
    lassign [dict get $units $name] cells area
    set right [snap_site [expr {$left + ($band_right - $band_left) * $area / $total}]]
    make_fence $name $cells $left $right $band_bottom $band_top
    puts [format "fence %s: %d cells, %.0f um2, x %.2f to %.2f, y %.2f to %.2f um" \
      $name [llength $cells] $area $left $right $band_bottom $band_top]
    set left $right
  }
  return $band_bottom
}

if {$lanes == 2} {
  # The lanes right below the row pulled read-capture flops out of the
  # channels, up to 60 um from their SRAMs, and their clock pins then came
  # 130 ps after the flops. Each channel is therefore fenced too, below its
  # control region, for the read capture and packing registers of its antenna.
  foreach antenna {0 1 2 3} {
    lassign [dict get $channels $antenna] channel_left channel_right
    set pattern [format {(u_sram_a%d_s[12]\.|u_ingress\.g_slot\\?\[[0-3]\\?\]\.g_antenna\\?\[%d\\?\]\.)} $antenna $antenna]
    lassign [unit_cells $pattern] cells area
    make_fence channel$antenna $cells $channel_left $channel_right $keepout_bottom [dict get $control_bottom $antenna]
    puts [format "fence channel%d: %d cells, %.0f um2, x %.2f to %.2f, y %.2f to %.2f um" $antenna \
      [llength $cells] $area $channel_left $channel_right $keepout_bottom [dict get $control_bottom $antenna]]
  }

  set lane_top [snap_row [expr {$keepout_bottom - $lane_fence_gap}]]
  set lane_bottom [fence_band {
    lane0 {u_datapath\.g_lane\\?\[0\\?\]\.}
    coefficients {u_datapath\.(u_coeff\.|u_estimates\.g_user\\?\[[0-9]+\\?\]\.cancel_cfo)}
    lane1 {u_datapath\.g_lane\\?\[1\\?\]\.}
  } [snap_site [expr {$core_left + $pitch}]] [snap_site [expr {$core_left + 3 * $pitch}]] $lane_top]
  fence_band {
    sums {u_datapath\.(u_accum|u_cordic)\.}
    estimates {u_datapath\.u_estimates\.(?!g_user\\?\[[0-9]+\\?\]\.cancel_cfo)}
  } [snap_site [expr {$core_left + $pitch}]] [snap_site [expr {$core_left + $core_width}]] $lane_bottom
}

global_connect
save_stage floorplan
