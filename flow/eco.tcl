# Timing repair on the routed design, on the parasitics that sign-off extracts

source flow/setup.tcl
source flow/routed.tcl
load_stage route
source $rc_script
set_dont_use $repair_dont_use
unset_dont_use {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L}
set_routing_layers -signal $signal_layers -clock M5-M6
read_routed_timing $::env(ECO_SPEF)
file mkdir $flow_dir/eco

# What sign-off would fail
# An extra setup or hold guard can be given to plant a miss that the stage
# must mend.
set setup_guard [expr {$eco_setup_guard + $::env(ECO_EXTRA_SETUP)}]
set hold_guard [expr {$eco_hold_guard + $::env(ECO_EXTRA_HOLD)}]
set hold_margin [expr {max($hold_margin, $hold_guard)}]
set setup_ends 0
set hold_ends 0
foreach corner {slow fast} {
  incr setup_ends [count_endpoints $corner max $setup_guard]
  incr hold_ends [count_endpoints $corner min $hold_guard]
}
set electrical [electrical_violations]
puts "eco before"
timing_summary
puts [format "eco found: %d setup endpoints under %.1f ps, %d hold endpoints under %.1f ps, %d electrical violations" \
        $setup_ends $setup_guard $hold_ends $hold_guard $electrical]
report_endpoints $flow_dir/eco/before.tsv 20

if {$setup_ends == 0 && $hold_ends == 0 && $electrical == 0} {
  puts "eco: unchanged, nothing to repair, the route stage's database and GDS are kept as they are"
  # The copies get the time of now, since a copy keeps its source's time and
  # make would then take the stage as older than its inputs.
  foreach suffix {odb def gds} {
    file copy -force $flow_dir/route/$top.$suffix $flow_dir/eco/$top.$suffix
    file mtime $flow_dir/eco/$top.$suffix [clock seconds]
  }
  exit
}

# Net pins and cells before repair
remove_fillers
set snapshot [layout_snapshot]

# Repair on the routed wires
global_route -start_incremental
if {$electrical > 0} {
  repair_design
}
if {$setup_ends > 0} {
  repair_timing -setup -setup_margin $setup_guard
}
if {$hold_ends > 0} {
  repair_hold_misses $hold_margin
}
detailed_placement
check_placement

# Nets whose pins changed or moved lose their wires and are routed again.
set changed [changed_nets $snapshot]
set added [expr {[llength [$block getInsts]] - [dict size [lindex $snapshot 1]]}]
puts "eco changed: $added cells added, [llength $changed] nets routed again"
destroy_wires $changed
global_route_overflow -end_incremental -congestion_report_file $flow_dir/eco/congestion.rpt

detail_route_edited eco
filler_placement $filler_masters
global_connect
check_placement
save_stage eco
stream_gds $platform $flow_dir/eco/$top.gds
