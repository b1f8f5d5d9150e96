# Routed copy of the clock-tree stage as it stands, with no repair, for the
# clock-tree gate (make clock-gate)

source flow/setup.tcl
source flow/routed.tcl
load_stage cts
read_constraints
set_routing_layers -signal $signal_layers -clock M5-M6
file mkdir $flow_dir/clock_gate
global_route_overflow
detail_route clock_gate
save_stage clock_gate
