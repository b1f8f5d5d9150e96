# Timing views of the routed design at one corner

source flow/settings.tcl
source tools/layout_hooks.tcl
set_thread_count $::env(VIEWS_THREADS)
set corner $::env(VIEWS_CORNER)
set database $::env(VIEWS_DB)
set out $::env(VIEWS_DIR)

# Only this corner's libraries are read. With both corners in one session the
# fast model took the slow corner's clock-to-output, which hides hold misses at
# the top.
set libs [dict get [dict create ss $slow_libs ff $fast_libs] $corner]
foreach lib $libs {
  read_liberty $lib
}
read_db $database

# Functional mode with the tree built, so clocks are propagated. This SDC is a
# copy without set_driving_cell, because the model would otherwise count the
# clock port's driver into every arc. The SPEF is read before the constraints
# as well as after, since the port budgets name the register at the mean clock
# arrival, which must be found on extracted wires.
read_spef $::env(VIEWS_SPEF)
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
read_spef $::env(VIEWS_SPEF)
time_inputs_alone

puts "corner $corner"
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -violators

# Model and constraints
write_timing_model -library_name ${top}_$corner $out/$top.$corner.lib
write_sdc -no_timestamp $out/$top.$corner.sdc
