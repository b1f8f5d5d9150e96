# Outline of the routed design, 3:2 east-west (make check-utilization)

source flow/settings.tcl
set target_aspect 1.5

# The die is 3:2 when its width is within one site of 1.5 times its height.
set_thread_count 1
read_db $flow_dir/eco/$top.odb
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set site [[lindex [$block getRows] 0] getSite]
set site_width [expr {double([$site getWidth]) / $dbu}]
set width [expr {double([$die dx]) / $dbu}]
set height [expr {double([$die dy]) / $dbu}]
set miss [expr {$width - $target_aspect * $height}]
set verdict [expr {abs($miss) <= $site_width ? "ok" : "FAIL"}]
puts [format "die %.3f x %.3f um, width/height %.4f, width %+.3f um from %.1f times the height (site %.3f um)  %s" \
  $width $height [expr {$width / $height}] $miss $target_aspect $site_width $verdict]
if {$verdict ne "ok"} {
  error "die is not 3:2 within one site"
}
