# Spare-cell islands placed in free row space with every cell already placed
# fixed, their inputs tied low by a tie cell and their outputs open. Sourced
# by the spare stage of release 1.3 on a routed database and by the island
# stage of release 1.5 on a placed one. It needs block, dbu and the spare
# settings, and leaves islands for write_islands.

proc microns {value} {
  expr {$value / double($::dbu)}
}

proc box_list {box} {
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

proc inside {x y box} {
  lassign $box x0 y0 x1 y1
  expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1}
}

# Keep-outs: the SRAMs with their halos, and the placement blockages
set halo [expr {round($sram_halo * $dbu)}]
set srams {}
set keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} continue
  lappend srams $inst
  lassign [box_list [$inst getBBox]] x0 y0 x1 y1
  lappend keepouts [list [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}]]
}
foreach blockage [$block getBlockages] {
  lappend keepouts [box_list [$blockage getBBox]]
}

# Channels: the gap between each mirrored SRAM and the SRAM that faces it
set channels {}
foreach inst $srams {
  if {[$inst getOrient] ne "MY"} continue
  lassign [box_list [$inst getBBox]] x0 y0 x1 y1
  set facing ""
  foreach other $srams {
    lassign [box_list [$other getBBox]] ox0 oy0
    if {[$other getOrient] eq "R0" && $oy0 == $y0 && $ox0 > $x1 && ($facing eq "" || $ox0 < $facing)} {
      set facing $ox0
    }
  }
  if {$facing eq ""} {
    error "spare: no SRAM faces [$inst getName]"
  }
  lappend channels [list [expr {$x1 + $halo}] $y0 [expr {$facing - $halo}] $y1]
}
set channels [lsort -integer -index 0 $channels]

# Island points
# The grid divides the open part of the core, south of the SRAM row's
# keep-outs, evenly at about the pitch. Fitted to that part rather than the
# whole core it keeps its rows 24 um apart, where 26.4 um had left cells up to
# 18.6 um from a spare. A point on a keep-out or in a channel gets no island.
# Each channel gets its own points instead, evenly along it from its south
# end, because a grid point seldom falls in a channel of 10 um.
set core [box_list [$block getCoreArea]]
lassign $core core_x0 core_y0 core_x1 core_y1
set open_y1 $core_y1
foreach box $keepouts {
  set open_y1 [expr {min($open_y1, [lindex $box 1])}]
}
set pitch [expr {round($spare_pitch * $dbu)}]
set columns [expr {max(1, round(double($core_x1 - $core_x0) / $pitch))}]
set rows [expr {max(1, round(double($open_y1 - $core_y0) / $pitch))}]
set step_x [expr {double($core_x1 - $core_x0) / $columns}]
set step_y [expr {double($open_y1 - $core_y0) / $rows}]
set points {}
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {round($core_x0 + ($column + 0.5) * $step_x)}]
    set y [expr {round($core_y0 + ($row + 0.5) * $step_y)}]
    set blocked 0
    foreach box [concat $keepouts $channels] {
      if {[inside $x $y $box]} {
        set blocked 1
      }
    }
    if {!$blocked} {
      lappend points [list ${column}_$row $x $y]
    }
  }
}
set grid_points [llength $points]
set index 0
foreach channel $channels {
  lassign $channel x0 y0 x1 y1
  set count [expr {max(1, round(double($y1 - $y0) / $pitch))}]
  set step [expr {double($y1 - $y0) / $count}]
  for {set row 0} {$row < $count} {incr row} {
    lappend points [list ch${index}_$row [expr {($x0 + $x1) / 2}] [expr {round($y0 + ($row + 0.5) * $step)}]]
  }
  incr index
}
puts [format "spare plan: %d islands, %d on a %d x %d grid of %.2f x %.2f um and %d in %d channels" \
        [llength $points] $grid_points $columns $rows [microns $step_x] [microns $step_y] \
        [expr {[llength $points] - $grid_points}] [llength $channels]]

# Island cells, the tie cell in the middle so that its net stays short. The
# tie cell is tie0: a net that shares its name with a cell breaks the SPEF,
# whose reader takes the cell's name before the net's. The counts of a kind
# add up over the mixes that an island takes.
proc island_cells {mixes} {
  set counts {}
  set masters {}
  foreach mix $mixes {
    foreach {kind master count} $mix {
      dict incr counts $kind $count
      dict set masters $kind [$::db findMaster $master]
    }
  }
  set cells {}
  dict for {kind count} $counts {
    if {[dict get $masters $kind] eq "NULL"} {
      error "spare: the master of kind $kind is missing from the libraries"
    }
    for {set n 0} {$n < $count} {incr n} {
      lappend cells [list $kind$n [dict get $masters $kind]]
    }
  }
  linsert $cells [expr {[llength $cells] / 2}] [list tie0 [$::db findMaster $::spare_tie]]
}

# Islands near the table
# The table is the likeliest place of a next change, and sizing case 1 (a
# 16-bit counter, its flag and its read) did not fit the plain mix there.
# Every grid island over the table takes the table's extra cells, and the
# grid islands nearest the table's status counters take a register bank.
set table_box {}
set counter_xs {}
set counter_ys {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match $spare_table_cells $name]} continue
  lassign [box_list [$inst getBBox]] x0 y0 x1 y1
  if {$table_box eq ""} {
    set table_box [list $x0 $y0 $x1 $y1]
  } else {
    lassign $table_box tx0 ty0 tx1 ty1
    set table_box [list [expr {min($tx0, $x0)}] [expr {min($ty0, $y0)}] [expr {max($tx1, $x1)}] [expr {max($ty1, $y1)}]]
  }
  if {[string match $spare_counter_cells $name]} {
    lappend counter_xs [expr {($x0 + $x1) / 2}]
    lappend counter_ys [expr {($y0 + $y1) / 2}]
  }
}
if {$table_box eq "" || ![llength $counter_xs]} {
  error "spare: no cell matches $spare_table_cells or $spare_counter_cells"
}
set counter_x [expr {[tcl::mathop::+ {*}$counter_xs] / [llength $counter_xs]}]
set counter_y [expr {[tcl::mathop::+ {*}$counter_ys] / [llength $counter_ys]}]
set by_distance {}
foreach point [lrange $points 0 [expr {$grid_points - 1}]] {
  lassign $point name x y
  lappend by_distance [list $name [expr {hypot($x - $counter_x, $y - $counter_y)}]]
}
set nearest [lrange [lsort -real -index 1 $by_distance] 0 [expr {$spare_banks - 1}]]
set banks [lmap entry $nearest {lindex $entry 0}]
set mixes {}
set table_islands 0
foreach point $points {
  lassign $point name x y
  set mix [list $spare_mix]
  if {[string is digit [string index $name 0]] && [inside $x $y $table_box]} {
    lappend mix $spare_table_mix
    incr table_islands
  }
  if {$name in $banks} {
    lappend mix $spare_bank_mix
  }
  dict set mixes $name [island_cells $mix]
}
set planned 0
dict for {name cells} $mixes {
  incr planned [llength $cells]
}
set bank_places [lmap entry $nearest {format "%s %.1f um" [lindex $entry 0] [microns [lindex $entry 1]]}]
puts [format "spare table: %d grid islands over the table take its extra cells; register banks on %s from the status counters at (%.1f, %.1f) um" \
        $table_islands [join $bank_places {, }] [microns $counter_x] [microns $counter_y]]
puts "spare plan: $planned cells with ties"

set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
proc width_of {cells} {
  set width 0
  foreach cell $cells {
    incr width [[lindex $cell 1] getWidth]
  }
  return $width
}

# Free row space: each row piece less the cells on it, fill aside, and less
# the keep-outs. A run of free sites is [left right) in database units.
proc free_runs {row} {
  set box [$row getBBox]
  set taken {}
  foreach box_taken $::occupied([$box yMin]) {
    lappend taken $box_taken
  }
  foreach keepout $::keepouts {
    lassign $keepout x0 y0 x1 y1
    if {$y0 < [$box yMax] && $y1 > [$box yMin]} {
      lappend taken [list $x0 $x1]
    }
  }
  set runs {}
  set left [$box xMin]
  foreach span [lsort -integer -index 0 $taken] {
    lassign $span x0 x1
    if {$x0 > $left} {
      lappend runs [list $left [expr {min($x0, [$box xMax])}]]
    }
    set left [expr {max($left, $x1)}]
  }
  if {$left < [$box xMax]} {
    lappend runs [list $left [$box xMax]]
  }
  return $runs
}

set row_height [[[lindex [$block getRows] 0] getBBox] dy]
set row_of {}
foreach row [$block getRows] {
  set y [[$row getBBox] yMin]
  set occupied($y) {}
  dict lappend row_of $y $row
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
  lassign [box_list [$inst getBBox]] x0 y0 x1 y1
  if {[info exists occupied($y0)] && $y1 - $y0 == $row_height} {
    lappend occupied($y0) [list $x0 $x1]
    continue
  }
  foreach y [array names occupied] {
    if {$y >= $y0 && $y < $y1} {
      lappend occupied($y) [list $x0 $x1]
    }
  }
}

# Best place of a run of cells of the given width near a point: the row
# piece and the site-aligned left edge whose centre is nearest
proc nearest_run {x y width {rows_only ""}} {
  set best ""
  foreach row [expr {$rows_only eq "" ? [$::block getRows] : $rows_only}] {
    set box [$row getBBox]
    set row_y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {abs($row_y - $y) > $::search} continue
    foreach run [free_runs $row] {
      lassign $run left right
      set origin [$box xMin]
      set first [expr {$origin + int(ceil(double($left - $origin) / $::site_width)) * $::site_width}]
      set last [expr {$origin + int(floor(double($right - $width - $origin) / $::site_width)) * $::site_width}]
      if {$last < $first} continue
      set want [expr {$origin + round(double($x - $width / 2 - $origin) / $::site_width) * $::site_width}]
      set place [expr {min(max($want, $first), $last)}]
      set distance [expr {hypot($place + $width / 2 - $x, $row_y - $y)}]
      if {$best eq "" || $distance < [lindex $best 2]} {
        set best [list $row $place $distance]
      }
    }
  }
  return $best
}

# Two adjacent row pieces, each holding about half of the island, at the
# distance of the half that lies farther from the point
proc nearest_split {x y cells} {
  set half [expr {[llength $cells] / 2}]
  set lower [lrange $cells 0 [expr {$half - 1}]]
  set upper [lrange $cells $half end]
  set best ""
  foreach row [$::block getRows] {
    set box [$row getBBox]
    set row_y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {abs($row_y - $y) > $::search} continue
    if {![dict exists $::row_of [$box yMax]]} continue
    set above [dict get $::row_of [$box yMax]]
    set first [nearest_run $x $row_y [width_of $lower] [list $row]]
    if {$first eq ""} continue
    set near_x [expr {[lindex $first 1] + [width_of $lower] / 2}]
    set second [nearest_run $near_x [expr {$row_y + [$box dy]}] [width_of $upper] $above]
    if {$second eq ""} continue
    set distance [expr {max(hypot([lindex $first 1] + [width_of $lower] / 2 - $x, $row_y - $y),
                            hypot([lindex $second 1] + [width_of $upper] / 2 - $x, $row_y + [$box dy] - $y))}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance [list [lindex $first 0] [lindex $first 1] $lower] [list [lindex $second 0] [lindex $second 1] $upper]]
    }
  }
  return $best
}


# Islands
# An island takes one row piece, or two adjacent ones, where that lies within
# spare_compact of its point. The lanes, the CORDIC and the table leave only
# gaps of a few sites, so there its cells go one at a time, widest first, to
# the nearest free sites instead, which keeps the island within a few microns
# of its point where one free run had moved it up to 12 um.
set search [expr {round($spare_pitch / 2.0 * $dbu)}]
set compact [expr {round($spare_compact * $dbu)}]
set fill_removed 0
set islands {}
proc place_cells {prefix row left cells} {
  set x $left
  set placed {}
  foreach cell $cells {
    lassign $cell name master
    set inst [odb::dbInst_create $::block $master $prefix$name]
    $inst setOrient [$row getOrient]
    $inst setLocation $x [[$row getBBox] yMin]
    $inst setPlacementStatus FIRM
    lappend ::occupied([[$row getBBox] yMin]) [list $x [expr {$x + [$master getWidth]}]]
    lappend placed $inst
    incr x [$master getWidth]
  }
  return $placed
}
foreach point $points {
  lassign $point name x y
  set prefix spare_${name}_
  set island [dict get $mixes $name]
  set widest_first [lsort -decreasing -command {apply {{a b} {
    expr {[[lindex $a 1] getWidth] - [[lindex $b 1] getWidth]}
  }}} $island]
  set single [nearest_run $x $y [width_of $island]]
  set split ""
  if {$single eq "" || [lindex $single 2] > $compact} {
    set split [nearest_split $x $y $island]
  }
  if {$split eq "" && $single ne "" && [lindex $single 2] <= $compact} {
    lassign $single row left
    set cells [place_cells $prefix $row $left $island]
    set form row
  } elseif {$split ne "" && [lindex $split 0] <= $compact} {
    set cells {}
    foreach piece [lrange $split 1 2] {
      lappend cells {*}[place_cells $prefix {*}$piece]
    }
    set form split
  } else {
    set cells {}
    foreach cell $widest_first {
      set run [nearest_run $x $y [[lindex $cell 1] getWidth]]
      if {$run eq ""} {
        error "spare: no free row space within [microns $search] um of island $name for its [lindex $cell 0]"
      }
      lappend cells {*}[place_cells $prefix [lindex $run 0] [lindex $run 1] [list $cell]]
    }
    set form cells
  }
  lappend islands [list $name $x $y $form $cells]
}

# Fill under the islands goes, and the rows are filled again at the end
set spare_boxes {}
foreach entry $islands {
  foreach inst [lindex $entry 4] {
    lappend spare_boxes [box_list [$inst getBBox]]
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_SPACER"} continue
  lassign [box_list [$inst getBBox]] x0 y0 x1 y1
  foreach box $spare_boxes {
    lassign $box sx0 sy0 sx1 sy1
    if {$x0 < $sx1 && $x1 > $sx0 && $y0 < $sy1 && $y1 > $sy0} {
      odb::dbInst_destroy $inst
      incr fill_removed
      break
    }
  }
}

# Ties
# Every input of an island is held low by its tie cell, and no output is
# connected. A spare flop's clock is tied too, so it stays off the clock tree.
foreach entry $islands {
  lassign $entry name x y form cells
  set net [odb::dbNet_create $block spare_${name}_tie]
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} continue
      if {[string match TIE* [[$inst getMaster] getName]] ? [$mterm getIoType] eq "OUTPUT" : [$mterm getIoType] eq "INPUT"} {
        $iterm connect $net
      }
    }
    $inst setDoNotTouch 1
  }
  $net setDoNotTouch 1
}
global_connect
check_placement

# Islands placed, as a list that names the script that wrote it
proc write_islands {path writer} {
  global islands fill_removed
  set out [open $path w]
  puts $out "# islands of spare cells, written by $writer: name, point x y (um), centre of its cells x y (um), distance of that centre from the point (um), farthest cell centre from the point (um), form (row, split over two rows, or cells placed one at a time), rows used, cells"
  set moved 0
  set forms {row 0 split 0 cells 0}
  set cell_count 0
  set worst_spread 0
  foreach entry $islands {
    lassign $entry name x y form cells
    set xs {}
    set ys {}
    set rows_used {}
    set spread 0
    foreach inst $cells {
      lassign [box_list [$inst getBBox]] x0 y0 x1 y1
      lappend xs $x0 $x1
      lappend ys $y0 $y1
      dict set rows_used $y0 1
      set spread [expr {max($spread, hypot(($x0 + $x1) / 2.0 - $x, ($y0 + $y1) / 2.0 - $y))}]
    }
    set centre_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}]
    set centre_y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}]
    set distance [expr {hypot($centre_x - $x, $centre_y - $y)}]
    puts $out [format "%s %.3f %.3f %.3f %.3f %.2f %.2f %s %d %d" $name [microns $x] [microns $y] \
                 [microns $centre_x] [microns $centre_y] [microns $distance] [microns $spread] $form \
                 [dict size $rows_used] [llength $cells]]
    if {[microns $distance] > 1.0} {
      incr moved
    }
    dict incr forms $form
    set worst_spread [expr {max($worst_spread, $spread)}]
    incr cell_count [llength $cells]
  }
  close $out
  puts [format "spare islands: %d placed, %d in one row, %d split over two rows, %d placed cell by cell; %d centres more than 1 um from their point, farthest cell %.2f um from its point" \
          [llength $islands] [dict get $forms row] [dict get $forms split] [dict get $forms cells] $moved [microns $worst_spread]]
  puts "spare cells: $cell_count added with ties, $fill_removed fill cells removed under them"
}
