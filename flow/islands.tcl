# Spare islands of release 1.5, placed on the placed design before the trees

source flow/setup.tcl
source flow/spare_settings.tcl
load_stage place
set dbu [$block getDbUnitsPerMicron]
source flow/spare_islands.tcl
save_stage islands
write_islands $flow_dir/islands/islands.txt flow/islands.tcl
