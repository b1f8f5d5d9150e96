# Parasitics of a routed DEF: EXTRACT_DEF and EXTRACT_SPEF in the environment

source flow/settings.tcl
set_thread_count $threads
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# The technology LEF gives no cut resistance, so each via layer gets the
# platform's value before extraction, as sign-off does.
foreach {layer ohms} $via_resistance {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $rcx_rules
write_spef $::env(EXTRACT_SPEF)
