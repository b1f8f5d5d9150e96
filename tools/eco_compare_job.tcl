# eqcheck job of the ECO's comparison: tclsh tools/eco_compare_job.tcl JOB TOP LIB...
# Release 1.0's netlist (with the new registers as stubs) against the
# resynthesized one, register by register. The run is expected to find
# differences: one sweep lists every point that differs, and each has a
# counterexample. scan_en is held low, which is functional mode.
set libs [lassign $argv job top]
set out [open $job w]
puts $out "input_paths: \['in/start.v', 'in/new.v'\]"
puts $out "verilog_design1_top: '$top'"
puts $out "verilog_design2_top: '$top'"
puts $out "liberty_files: \[[join [lmap lib $libs { string cat ' $lib ' }] {, }]\]"
puts $out "registers: paired"
puts $out "clock: \['clk_core', 'clk_cfg'\]"
puts $out "control_rule: off"
puts $out "constants: {scan_en: 0}"
puts $out "search: points"
puts $out "max_reported_differences: 1000"
puts $out "threads: 8"
puts $out "budget_wall_s: 600"
puts $out "report_json: 'report.json'"
puts $out "log_file: 'eqcheck.log'"
close $out
