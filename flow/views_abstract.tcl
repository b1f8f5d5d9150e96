# Abstract LEF, final netlist and port list of the routed design

source flow/settings.tcl
set_thread_count $::env(VIEWS_THREADS)
set out $::env(VIEWS_DIR)
read_db $::env(VIEWS_DB)
set block [ord::get_db_block]

# Every layer the block uses is blocked over the whole outline, so the top
# routes over it on M8 and M9 only and meets the pins at the edges.
write_abstract_lef -bloat_occupied_layers $out/$top.lef

# Fill and tap cells hold no logic and stay out of the netlist.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $out/$top.v

# Ports, their cell pin counts and the outline, for the checks of the views
set die [$block getDieArea]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set ports [open $out/ports.txt w]
puts $ports "outline [expr {[$die dx] / $micron}] [expr {[$die dy] / $micron}]"
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  set pins [expr {$net eq "NULL" ? 0 : [llength [$net getITerms]]}]
  puts $ports "port [$bterm getName] [string tolower [$bterm getIoType]] [$bterm getSigType] $pins"
}
close $ports
