# SLVT share of the standard cells of the routed design (make check-vt)

source flow/settings.tcl
set max_slvt_share 0.25
set_thread_count 1
read_db $flow_dir/eco/$top.odb
set block [ord::get_db_block]

# Count by threshold voltage
# Each cell takes the threshold voltage of its LEF library, as the kit sorts
# them (asap7sc7p5t_28_L is LVT, _SL is SLVT, _R is RVT). Fill and taps are
# counted in a second figure, since they carry no logic.
set counts [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set library [[$master getLib] getName]
  if {![regexp {^asap7sc7p5t_\d+_(L|SL|R)_} $library -> vt]} {
    error "[$inst getName]: master [$master getName] is in library $library, whose threshold voltage is unknown"
  }
  set group [expr {[$master getType] in {CORE_SPACER CORE_WELLTAP} ? "physical" : "logic"}]
  dict incr counts $group,$vt
  dict incr counts $group,all
}
if {![dict exists $counts logic,all]} {
  error "no standard cell in the routed design"
}

set failures 0
puts [format "%-34s %8s %8s %8s %8s" "cells" LVT SLVT RVT "SLVT %"]
foreach {label groups} {"logic (no fill, no taps)" logic "all, fill and taps included" {logic physical}} {
  set total 0
  foreach vt {L SL R all} {
    set sum($vt) 0
    foreach group $groups {
      if {[dict exists $counts $group,$vt]} {
        incr sum($vt) [dict get $counts $group,$vt]
      }
    }
  }
  set share [expr {double($sum(SL)) / $sum(all)}]
  set verdict [expr {$share <= $max_slvt_share ? "ok" : "FAIL"}]
  puts [format "%-34s %8d %8d %8d %7.2f%%  %s" $label $sum(L) $sum(SL) $sum(R) [expr {100 * $share}] $verdict]
  if {$verdict ne "ok"} {
    incr failures
  }
}
if {$failures} {
  error [format "SLVT share above %.0f%%" [expr {100 * $max_slvt_share}]]
}
puts [format "vt check: SLVT at most %.0f%% of the cells" [expr {100 * $max_slvt_share}]]
