# Slack of the paths that ECO 2 touches, on one eco-stage database and its
# SPEF at one corner: setup at SS, hold at FF (make eco2-paths runs it on
# release 1.3 and on release 1.4)

source flow/settings.tcl
source flow/routed.tcl
set_thread_count 4
set corner $::env(PATHS_CORNER)
read_corner_timing $corner $::env(PATHS_DB) $::env(PATHS_SPEF) $sdc_file
set side [expr {$corner eq "SS" ? "max" : "min"}]

# Each group is timed through its pins or to its registers' data pins. A
# group with no pin in the database (the new flop in release 1.3) is shown
# as absent, and one whose pins no path passes (the tied spare flop of
# release 1.3) as untimed.
set groups {
  "canceller clear" through {rebuffer3960/A rebuffer4187/A rebuffer4188/A rebuffer4189/A rebuffer4190/A rebuffer4191/A}
  "read terms" through {u_table.eco1_22034_/A1 u_table.eco1_22034_/A2 u_table.eco1_22060_/C}
  "response data" to {u_table.response_data*/D}
  "new flop data" to {spare_8_1_sdfh0/D}
  "new flop output" through {spare_8_1_sdfh0/QN}
}
set out [open $::env(PATHS_REPORT) w]
puts $out [format "%-16s %6s %10s  %s" group pins "slack ps" "worst endpoint"]
foreach {group how patterns} $groups {
  set pins [get_pins -quiet $patterns]
  if {![llength $pins]} {
    puts $out [format "%-16s %6d %10s  %s" $group 0 "-" "none in this database"]
    continue
  }
  set worst ""
  foreach path [find_timing_paths -$how $pins -path_delay $side -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack] {
    set slack [sta::time_sta_ui [$path slack]]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name [$path pin]]]
    }
  }
  if {$worst eq ""} {
    puts $out [format "%-16s %6d %10s  %s" $group [llength $pins] "-" "no timed path"]
    continue
  }
  puts $out [format "%-16s %6d %10.1f  %s" $group [llength $pins] {*}$worst]
}
puts $out [format "%-16s %6s %10.1f" "design" "-" [worst_slack -$side]]
close $out
