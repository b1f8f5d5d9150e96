# Global and detailed routing on M2 to M7, fill and GDS

source flow/setup.tcl
source flow/routed.tcl
load_stage cts
read_constraints
set ::clock_tree_built 1
read_sdc $sdc_file
set_routing_layers -signal $signal_layers -clock M5-M6
file mkdir $flow_dir/route

global_route_overflow -congestion_report_file $flow_dir/route/congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# Repair on global-route wires at both corners, then route again
unset_dont_use {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L}
repair_timing -setup
repair_hold_misses $hold_margin
detailed_placement
check_placement
global_route_overflow -congestion_report_file $flow_dir/route/congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

set violations [detail_route route]
if {$violations > 0} {
  error "route: the router left $violations violations, see $flow_dir/route/drc.rpt"
}
filler_placement $filler_masters
global_connect
check_placement
save_stage route

stream_gds $platform $flow_dir/route/$top.gds
