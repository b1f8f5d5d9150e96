# Synthesis by gatesyn
# Run from the repository root: gatesyn tools/synth.tcl OUT_DIR TOP PARAMETERS FILE...
# PARAMETERS is a list of NAME=VALUE, empty for the derivative's top.

lassign $argv out_dir top parameters
set sources [lrange $argv 3 end]
set platform $::env(FLOW_HOME)/platforms/asap7
set nldm $platform/lib/NLDM

# Libraries at SS
# LVT comes first so that it sets the units and supplies the flops. SLVT is
# there for the critical paths. The SRAM view must come last, since the first
# library sets the time unit.
set libs {}
foreach vt {LVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA} {
    lappend libs {*}[glob $nldm/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
  }
  lappend libs $nldm/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty {*}$libs
read_liberty $nldm/fakeram_256x128.lib

# Cells
# Only flops with a scan twin are mapped (DFFHQNx1..x3 become SDFHx1..x3 after
# the floorplan).
set_dont_use {*DFFHQx4* *DFFLQ* *SDF* *DHL* *DLL*}

# SLVT is held to logic gates. Buffers, inverters and flops stay LVT, which
# keeps the SLVT share under the specification's 25% with room for repair.
set_dont_use {INV*_ASAP7_75t_SL BUF*_ASAP7_75t_SL HB*_ASAP7_75t_SL CKINV*_ASAP7_75t_SL *DFF*_ASAP7_75t_SL}

# Registers
# Equal registers are kept apart so that the cloned sequencer and CFO
# registers survive, and no register holds its complement.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_keep_hierarchy -all -min_size 20 -across

# Design
set options {}
foreach parameter $parameters {
  lappend options -parameter $parameter
}
read_rtl -top $top {*}$options {*}$sources
link_design $top
set_dont_touch [get_cells -hierarchical *u_icg*]

read_sdc -read_dir /opt/signoff constraints/anianiau_cfo.sdc

set_thread_count 8
synthesize -effort medium -stages $out_dir/stages

write_netlist -flat -paths $out_dir/$top.synth.v
report_results > $out_dir/results.rpt
report_cell_usage -flat > $out_dir/cell_usage.rpt
report_checks -path_count 20 > $out_dir/checks.rpt
