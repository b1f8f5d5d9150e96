# Port buffers, design repair, detailed placement and placed timing

source flow/setup.tcl
load_stage global_place
read_constraints

# Unit fences
# They served global placement only. Without them repair, hold and clock
# buffers can stand among the units' cells.
foreach group [$block getGroups] {
  if {[string match fence_* [$group getName]]} {
    odb::dbGroup_destroy $group
  }
}
foreach region [$block getRegions] {
  if {[string match fence_* [$region getName]]} {
    odb::dbRegion_destroy $region
  }
}
estimate_parasitics -placement

buffer_ports
repair_design
detailed_placement
improve_placement
check_placement -verbose
estimate_parasitics -placement

file mkdir $flow_dir/place
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {fanout cap slew} -digits 1 > $flow_dir/place/setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $flow_dir/place/hold.rpt
report_worst_slack -max
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators > $flow_dir/place/electrical.rpt
report_design_area
save_stage place
