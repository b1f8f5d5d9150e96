# Global placement, scan stitching, timing-driven placement

source flow/setup.tcl
load_stage floorplan
read_constraints
file mkdir $flow_dir/global_place

# A first placement gives the flop places for stitching.
global_placement -density $place_density -skip_io
source flow/scan_stitch.tcl

global_placement -timing_driven -incremental -density $place_density
estimate_parasitics -placement
report_worst_slack -max
report_tns
save_stage global_place
write_verilog $flow_dir/global_place/$top.v
source flow/ci_checks.tcl
