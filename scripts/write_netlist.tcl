# Routed netlist without fill and taps, written to NETLIST in the layout tool

source flow/settings.tcl
set_thread_count 1
read_db $flow_dir/eco/$top.odb

set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(NETLIST)
