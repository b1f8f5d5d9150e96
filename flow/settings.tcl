# Flow settings for anianiau_cfo, by stage

# Kit
set platform $::env(FLOW_HOME)/platforms/asap7
set nldm $platform/lib/NLDM
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $platform/lef/fakeram_256x128.lef]
set slow_libs {}
foreach vt {LVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA} {
    lappend slow_libs {*}[glob $nldm/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
  }
  lappend slow_libs $nldm/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
lappend slow_libs $nldm/fakeram_256x128.lib
# The fast corner is loaded for hold repair. The SRAM has one typical view,
# which serves both corners.
set fast_libs {}
foreach vt {LVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA} {
    lappend fast_libs {*}[glob $nldm/asap7sc7p5t_${group}_${vt}_FF_nldm_2*.lib*]
  }
  lappend fast_libs $nldm/asap7sc7p5t_SEQ_${vt}_FF_nldm_220123.lib
}
lappend fast_libs $nldm/fakeram_256x128.lib
set rc_script $platform/setRC.tcl
set tracks_script $platform/openRoad/make_tracks.tcl
set threads 8

# Design and build folder, as make gives them: release 1.0 or the two-lane derivative
set top anianiau_cfo
if {[info exists ::env(FLOW_TOP)]} {
  set top $::env(FLOW_TOP)
}
set flow_dir build/flow
if {[info exists ::env(FLOW_DIR)]} {
  set flow_dir $::env(FLOW_DIR)
}
set sdc_file constraints/anianiau_cfo.sdc
set lanes [dict get {anianiau_cfo 1 anianiau_cfo_l2 2} $top]
set sram_master fakeram_256x128
# Release 1.5 (make gives FLOW_SRAM_GATES) clocks each SRAM through a gate of
# its own and keeps release 1.0's outline.
set sram_gates [info exists ::env(FLOW_SRAM_GATES)]

# Floorplan
set site asap7sc7p5t
set utilization 0.54
set aspect 1.5
set core_margin 2.16
# Release 1.5 is a drop-in replacement of release 1.4, so it takes release
# 1.0's die height, which the outline below follows, instead of sizing its own.
# The derivative, laid out again in release 1.6, takes release 1.1's.
set frozen_die_height [dict get {1 162.54 2 167.40} $lanes]
set sram_channel 14.0
# SRAM pairs from west to east, by antenna. At two lanes lane j reads
# antennas j and j + 2, so those two pairs stand side by side above it.
set pair_order {0 1 2 3}
if {$lanes == 2} {
  set pair_order {0 2 1 3}
}
set sram_halo 2.0
set tap_master TAPCELL_ASAP7_75t_L
set tap_pitch 25.0
set tap_reach 30.0
# SRAM control regions: width, and reach below the lowest control pin
set control_width 5.0
set control_margin 3.0
# Unit fences at two lanes: their utilization, and the gap that they leave
# below the SRAM row's keep-outs for the channels' cells
set lane_fence_utilization 0.60
set lane_fence_gap 4.0

# Scan
set scan_chains 16
set scan_twins {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan_excluded {*u_core_reset_sync.* *u_cfg_reset_sync.*}

# Pins and routing
# Signals are routed from M2 up. An M1 wire that the router laid over a cell's
# M1 pin, joining two vias on it, broke the kit's V0.M1.AUX.3 rule in the GDS
# at a V0 of the cell, so M1 is left to the cells and pin access.
set signal_layers M2-M7
set north_pin_layer M5
set south_pin_layer M5
set east_pin_layer M4
set clock_pin_layer M5

# Placement
set place_density 0.70
# Repair adds and resizes to LVT cells only, so the SLVT share can only fall
# below the one that synthesis leaves (the clock trees' root buffers aside).
set repair_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDFL* DFFL* DFFHQx4* ICG* DHL* DLL* *_ASAP7_75t_SL}

# Clock trees
# At two lanes the first tree, routed and extracted, reached its latest
# clk_core sinks at 346.2 ps at SS, against the 345 ps that it must meet before
# routing. They were gated user registers of the estimate sets, 250 um from
# the clock pin. An SLVT root buffer brought the latest arrival to 328.7 ps,
# where a trunk that could also take BUFx16f had made it 353.5 ps.
# Release 1.5's SRAM gates made the macro clock pins the latest sinks, at
# 344.2 ps with the LVT root buffer on the routed tree before repair.
set clock_root_buffer BUFx24_ASAP7_75t_L
if {$lanes == 2 || $sram_gates} {
  set clock_root_buffer BUFx24_ASAP7_75t_SL
}

# Hold repair
# The clock-tree, route and eco stages pad only the ends under the margin,
# which stands on top of the SDC's 8 ps hold uncertainty. Padding every end
# near it as well had left 4,924 hold cells on register-to-register paths,
# twice the 2,496 that the ends under the margin need.
set hold_margin 10

# Routing
# The detailed router takes about 9 s of wall time on this design at 8
# threads, and the whole stage about 20 s. The limit only stops a run that
# has gone wrong, and the stage fails on any violation that the router leaves.
set route_time_limit 600
set route_seed 1
set filler_masters {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}

# Extraction
# The kit has one set of RC rules, which serves every corner. Via resistance
# is in ohms per cut, from the platform's RC script (which gives kohm).
set rcx_rules $platform/rcx_patterns.rules
set via_resistance {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}

# ECO
# The stage acts on any setup end under the setup guard, any hold end under
# the hold guard and any slew, capacitance or fanout violation, and repairs
# hold to the hold margin above. The setup guard covers the 1.3 ps by which
# the stage's port paths were seen to differ from sign-off's: with both
# corners in one session the port budgets count from one register for both,
# where sign-off picks the register nearest the mean at each corner alone.
# The block keeps 6 ps of hold, because flat timing at a top can read hold
# inside a block a few ps worse than the block's own timing does.
set eco_setup_guard 2.0
set eco_hold_guard 6.0
