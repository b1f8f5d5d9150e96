# Clock arrival at the reference registers of one corner's SDC view

source flow/settings.tcl
source flow/routed.tcl
set_thread_count $::env(VIEWS_THREADS)
set corner $::env(VIEWS_CORNER)
set view $::env(VIEWS_SDC_OUT)
set report $::env(VIEWS_ARRIVALS)

# Reference pin and delay count of each clock, as the view writes them
set references [dict create]
set delays 0
set in [open $view]
while {[gets $in line] >= 0} {
  if {![regexp {^set_(input|output)_delay } $line]} continue
  incr delays
  if {![regexp {\-clock \[get_clocks \{([^\}]+)\}\]} $line -> clock]} {
    error "$view: a delay names no clock: $line"
  }
  if {![regexp {\-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> pin]} {
    error "$view: a delay of $clock names no reference pin: $line"
  }
  dict update references $clock pins {
    dict incr pins $pin
  }
}
close $in
if {!$delays} {
  error "$view holds no input or output delay"
}

# The session that wrote the view: this corner alone, the input SDC, the SPEF
read_corner_timing $corner $::env(VIEWS_DB) $::env(VIEWS_SPEF) $::env(VIEWS_SDC)

set rows {}
foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
  if {![dict exists $references $clock]} {
    error "$view: no delay of $clock names a reference pin"
  }
  set pins [dict get $references $clock]
  if {[dict size $pins] != 1} {
    error "$view: the delays of $clock name [dict size $pins] reference pins ([dict keys $pins])"
  }
  lassign $pins name count
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    error "$view: reference pin $name of $clock is not in the routed design"
  }

  # Early and late arrival of the rising edge, as the SDC procedures read it
  with_output_to_variable text [list report_arrival -digits 4 $pin]
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    error "no rising arrival of $clock at $name: $text"
  }
  set rise [lindex [[lindex [get_clocks $clock] 0] waveform] 0]
  set early [expr {$early - $rise}]
  set late [expr {$late - $rise}]
  set mean [mean_clock_arrival $clock]
  if {$mean == 0.0} {
    error "no mean arrival of $clock, the clock is not propagated"
  }

  # This session must pick the same register, or the view is not of this database.
  set chosen [get_full_name [lindex [at_mean_arrival $clock] end]]
  if {$chosen ne $name} {
    error "$view names $name for $clock, but this session picks $chosen"
  }
  lappend rows [list $clock $name $count $early $late [expr {($early + $late) / 2}] $mean]
}

set out [open $report w]
puts $out "reference arrivals of $top at $corner, from $view, in ps"
puts $out [format "%-9s %-56s %6s %8s %8s %9s %8s" clock "reference pin" delays early late midpoint mean]
foreach row $rows {
  puts $out [format "%-9s %-56s %6d %8.2f %8.2f %9.2f %8.2f" {*}$row]
}
close $out
puts "reference arrivals $corner: [llength $rows] clocks, $delays delays"
