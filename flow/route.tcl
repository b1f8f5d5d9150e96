# Global and detailed routing on M2 to M7, fill and GDS

source flow/setup.tcl
load_stage cts
read_constraints
set ::clock_tree_built 1
read_sdc $sdc_file
set_routing_layers -signal $signal_layers -clock M5-M6
file mkdir build/flow/route

global_route -congestion_report_file build/flow/route/congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# Repair on global-route wires at both corners, then route again
unset_dont_use {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L}
repair_timing -setup
repair_timing -hold -hold_margin 10
detailed_placement
check_placement
global_route -congestion_report_file build/flow/route/congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# The router is given a wall-time limit so that a run ends with its
# violations reported rather than running on.
detailed_route -output_drc build/flow/route/drc.rpt -droute_time_limit $route_time_limit -or_seed $route_seed
filler_placement {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}
global_connect
check_placement
save_stage route

write_gds -tech $platform/KLayout/asap7.lyt \
  -cells [list $platform/gds/asap7sc7p5t_28_L_220121a.gds $platform/gds/asap7sc7p5t_28_SL_220121a.gds] \
  -allow_empty {fakeram.*} build/flow/route/$top.gds
