# Timing views of the routed design at one corner

source flow/settings.tcl
source flow/routed.tcl
set_thread_count $::env(VIEWS_THREADS)
set corner $::env(VIEWS_CORNER)
set out $::env(VIEWS_DIR)

# This SDC is a copy without set_driving_cell, because the model would
# otherwise count the clock port's driver into every arc.
read_corner_timing $corner $::env(VIEWS_DB) $::env(VIEWS_SPEF) $::env(VIEWS_SDC)

puts "corner $corner"
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -violators

# Model and constraints
write_timing_model -library_name ${top}_$corner $out/$top.$corner.lib
write_sdc -no_timestamp $out/$top.$corner.sdc
