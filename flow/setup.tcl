# Read the kit, the netlist or a saved stage, and the constraints

source flow/settings.tcl
set_thread_count $threads
set db [ord::get_db]

read_lef -tech $tech_lef
foreach lef $cell_lefs {
  read_lef -library $lef
}
define_corners slow fast
foreach lib $slow_libs {
  read_liberty -corner slow $lib
}
foreach lib $fast_libs {
  read_liberty -corner fast $lib
}

proc load_stage {stage} {
  read_db $::flow_dir/$stage/$::top.odb
  set ::block [ord::get_db_block]
}

proc load_netlist {netlist} {
  read_verilog $netlist
  link_design $::top
  set ::block [ord::get_db_block]
}

proc read_constraints {} {
  read_sdc $::sdc_file
  source $::rc_script
  set_dont_use $::repair_dont_use
}

# The cell that drives a net, or "" where none does
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc save_stage {stage} {
  file mkdir $::flow_dir/$stage
  write_db $::flow_dir/$stage/$::top.odb
  write_def $::flow_dir/$stage/$::top.def
}
