# Setup slack at SS of the path groups that ECO 1 touches, on one eco-stage
# database and its SPEF (make eco1-paths runs it on release 1.0 and on the ECO)

source flow/settings.tcl
source flow/routed.tcl
set_thread_count 4
read_corner_timing SS $::env(PATHS_DB) $::env(PATHS_SPEF) $sdc_file

set groups {
  "accumulator loop" {u_datapath.u_accum.conj_acc_* u_datapath.u_accum.pilot_acc_*}
  "saturation flag" {u_datapath.u_accum.sums_saturated*}
  "read path" {u_table.response_data*}
  "address decode" {u_table.low_hit*}
  "saturation count" {u_table.saturated_count_q*}
}
set out [open $::env(PATHS_REPORT) w]
puts $out [format "%-18s %6s %10s  %s" group ends "slack ps" "worst endpoint"]
foreach {group patterns} $groups {
  set pins {}
  foreach pattern $patterns {
    foreach inst [get_cells -quiet $pattern] {
      set pin [get_pins -quiet [get_full_name $inst]/D]
      if {[llength $pin]} {
        lappend pins $pin
      }
    }
  }
  if {![llength $pins]} {
    puts $out [format "%-18s %6d %10s  %s" $group 0 "-" "none in this database"]
    continue
  }
  set worst ""
  foreach path [sta::find_timing_paths -to $pins -path_delay max \
                  -group_path_count [llength $pins] -endpoint_path_count 1 -sort_by_slack] {
    set slack [sta::time_sta_ui [$path slack]]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name [$path pin]]]
    }
  }
  if {$worst eq ""} {
    error "no timed path ends in group $group"
  }
  puts $out [format "%-18s %6d %10.1f  %s" $group [llength $pins] {*}$worst]
}
close $out
