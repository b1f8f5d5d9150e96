# Anianiau-CFO constraints (times in ps, capacitance in fF)

# Sign-off reads this file once per mode with SIGNOFF_MODE set. The flow reads it
# with no mode, so scan_en and test_mode stay free and shift paths get hold repair
# at the functional clocks, which are the tighter ones.
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode flow
}

# Clocks
if {$mode eq "shift"} {
  create_clock -name clk_core -period 10000 -waveform {0 5000} [get_ports clk_core]
  create_clock -name clk_cfg -period 10000 -waveform {0 5000} [get_ports clk_cfg]
} else {
  create_clock -name clk_core -period 893 -waveform {0 446.5} [get_ports clk_core]
  create_clock -name clk_cfg -period 1786 -waveform {0 893} [get_ports clk_cfg]
}
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Modes
if {$mode eq "func"} {
  # Functional mode holds the scan enable and the reset bypass off.
  set_case_analysis 0 [get_ports scan_en]
  # Functional mode takes the resets through their synchronizers.
  set_case_analysis 0 [get_ports test_mode]
} elseif {$mode eq "shift"} {
  # Shift mode holds every scan flop on its scan input and clock gate open.
  set_case_analysis 1 [get_ports scan_en]
  # Shift mode takes the resets straight from the pins.
  set_case_analysis 1 [get_ports test_mode]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM has a typical view only, so its arcs get twice the cells' derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# Drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 8 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set cfg [at_mean_arrival clk_cfg]

# Port budgets
# In shift mode every port gets half the 10 ns period.
if {$mode eq "shift"} {
  set tone_budget 5000
  set est_budget 5000
  set ctl_budget 5000
  set axil_budget 5000
  set scan_budget 5000
} else {
  set tone_budget 360
  set est_budget 400
  set ctl_budget 400
  set axil_budget 890
  set scan_budget 360
}

# Tone stream
set tone_in [get_ports {tone_tvalid tone_tdata[*] tone_tlast}]
set_input_delay {*}$core -max $tone_budget $tone_in
set_input_delay {*}$core -min 0 $tone_in
set_output_delay {*}$core -max $tone_budget [get_ports tone_tready]
set_output_delay {*}$core -min 0 [get_ports tone_tready]

# Estimate port and control inputs
set est_out [get_ports {est_valid est_user[*] est_cfo[*] est_timing[*] est_last est_error}]
set_output_delay {*}$core -max $est_budget $est_out
set_output_delay {*}$core -min 0 $est_out
set_input_delay {*}$core -max $est_budget [get_ports est_ready]
set_input_delay {*}$core -min 0 [get_ports est_ready]
set ctl_in [get_ports {ctl_ppdu_start ctl_table_commit}]
set_input_delay {*}$core -max $ctl_budget $ctl_in
set_input_delay {*}$core -min 0 $ctl_in

# AXI4-Lite on clk_cfg
set axil_in [get_ports {axil_awvalid axil_wvalid axil_bready axil_arvalid axil_rready axil_awaddr[*] axil_araddr[*] axil_wdata[*] axil_wstrb[*]}]
set axil_out [get_ports {axil_awready axil_wready axil_bvalid axil_arready axil_rvalid axil_bresp[*] axil_rresp[*] axil_rdata[*]}]
set_input_delay {*}$cfg -max $axil_budget $axil_in
set_input_delay {*}$cfg -min 0 $axil_in
set_output_delay {*}$cfg -max $axil_budget $axil_out
set_output_delay {*}$cfg -min 0 $axil_out

# Scan
set_input_delay {*}$core -max $scan_budget [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]
# Sign-off holds scan_en and test_mode by case analysis in every mode. The flow
# leaves them free and times them from the clock edge, so that their fan-out
# trees get the whole period.
if {$mode eq "flow"} {
  set_input_delay {*}$core 0 [get_ports {scan_en test_mode}]
}

# Resets
# The reset pins are asynchronous. Each ready or valid output that a pin gates
# must fall within 450 ps of the pin beyond the port's own output budget. The
# pins stand at the southwest corner, up to 330 um of wire from these ports.
set reset_ports [get_ports {rst_core_n rst_cfg_n}]
# Bound on rst_core_n to tone_tready, 450 ps beyond the tone budget.
set_max_delay -ignore_clock_latency -from [get_ports rst_core_n] -to [get_ports tone_tready] [expr {$tone_budget + 450}]
# Bound on rst_core_n to est_valid, 450 ps beyond the estimate budget.
set_max_delay -ignore_clock_latency -from [get_ports rst_core_n] -to [get_ports est_valid] [expr {$est_budget + 450}]
# Bound on rst_cfg_n to the AXI4-Lite readies, 450 ps beyond their budget.
set_max_delay -ignore_clock_latency -from [get_ports rst_cfg_n] -to [get_ports {axil_awready axil_wready axil_arready}] [expr {$axil_budget + 450}]
# Bound on each reset pin to the first stage of its synchronizer, one period of
# the synchronizer's clock.
set_max_delay -ignore_clock_latency -from [get_ports rst_core_n] -to [get_pins {*u_core_reset_sync.stage1*/D}] [get_property [get_clocks clk_core] period]
# Bound on rst_cfg_n to its synchronizer, one clk_cfg period.
set_max_delay -ignore_clock_latency -from [get_ports rst_cfg_n] -to [get_pins {*u_cfg_reset_sync.stage1*/D}] [get_property [get_clocks clk_cfg] period]
# Asynchronous reset pins have no hold relation to either clock.
set_false_path -hold -from $reset_ports -to [get_ports {tone_tready est_valid axil_awready axil_wready axil_arready}]
# The synchronizer's first stage may go metastable, so its hold check means nothing.
set_false_path -hold -from $reset_ports -to [get_pins {*u_core_reset_sync.stage1*/D *u_cfg_reset_sync.stage1*/D}]
