# Starting utilization of the floorplan stage (make check-utilization)

source flow/settings.tcl
set target_utilization 0.54
set tolerance 0.01

# Cells of the floorplan stage, scan flops swapped in, and the SRAMs, over the
# core area. Taps are placed by the floorplan and are not counted.
set_thread_count 1
read_db $flow_dir/floorplan/$top.odb
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set used 0.0
set counted 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
  set used [expr {$used + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  incr counted
}
if {$counted == 0} {
  error "no instance in the floorplan database"
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
set utilization [expr {$used / $core_area}]
set verdict [expr {abs($utilization - $target_utilization) <= $tolerance ? "ok" : "FAIL"}]
puts [format "floorplan: %d instances, %.0f um2 over a core of %.0f um2, starting utilization %.2f%% (target %.0f%%, within %.0f point)  %s" \
  $counted $used $core_area [expr {100 * $utilization}] [expr {100 * $target_utilization}] [expr {100 * $tolerance}] $verdict]
if {$verdict ne "ok"} {
  error "starting utilization off target"
}
