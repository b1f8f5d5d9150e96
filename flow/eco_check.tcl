# Timing of the saved eco stage on its own extracted parasitics

source flow/setup.tcl
source flow/routed.tcl
load_stage eco
source $rc_script
read_routed_timing $::env(ECO_SPEF)

puts "eco after"
timing_summary
report_endpoints $flow_dir/eco/after.tsv 20
report_check_types -max_slew -max_capacitance -max_fanout -violators

set misses 0
foreach corner {slow fast} {
  foreach side {max min} {
    incr misses [count_endpoints $corner $side 0]
  }
}
set electrical [electrical_violations]
if {$misses > 0 || $electrical > 0} {
  error "eco check: $misses endpoints miss setup or hold, $electrical electrical violations"
}
puts "eco check: every endpoint meets setup and hold at both corners, no electrical violation"
