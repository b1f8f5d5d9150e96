# Timing views of the routed design at one corner

source flow/settings.tcl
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
# clock port's driver into every arc.
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)

# Parasitics
# The kit ships one RC model (the nominal one), so both corners get the same
# extraction and differ only in their cell libraries.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/$top.$corner.spef
read_spef $out/$top.$corner.spef

puts "corner $corner"
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -violators

# Model and constraints
write_timing_model -library_name ${top}_$corner $out/$top.$corner.lib
write_sdc -no_timestamp $out/$top.$corner.sdc
