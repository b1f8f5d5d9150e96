# Spare-cell islands on release 1.2's final database, placed in free row space
# with every start cell fixed, their inputs tied low and their outputs open

source flow/setup.tcl
source flow/routed.tcl
source flow/spare_settings.tcl
read_db $::env(SPARE_START_DB)
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock M5-M6
set dbu [$block getDbUnitsPerMicron]
file mkdir $flow_dir/route

# Pins and places before the islands, for the nets that must be routed
set snapshot [layout_snapshot]
global_route -start_incremental
source flow/spare_islands.tcl

# Tie nets routed into the existing wiring
set changed [changed_nets $snapshot]
puts "spare changed: [llength $changed] nets routed"
destroy_wires $changed
global_route_overflow -end_incremental
detail_route_edited route
filler_placement -prefix SPARE_FILLER_ $filler_masters
global_connect
check_placement
save_stage route
stream_gds $platform $flow_dir/route/$top.gds

write_islands $flow_dir/route/islands.txt flow/spare.tcl
set tie_length 0
foreach entry $islands {
  set wire [[$block findNet spare_[lindex $entry 0]_tie] getWire]
  if {$wire eq "NULL"} {
    error "spare: tie net of island [lindex $entry 0] has no wire"
  }
  incr tie_length [$wire getLength]
}
puts [format "spare ties: %d nets, %.1f um of wire" [llength $islands] [microns $tie_length]]
