# eqcheck job file: tclsh tools/eqcheck_job.tcl JOB TOP LIB...
# Two clocks need control_rule off, so glitches and crossings are not judged
# here. scan_en is held low, which is functional mode. Most data registers have
# no reset, so both designs are compared from the end of a reset of both
# domains, 8 cycles long as the specification asks. The reference has x where
# the RTL reads past an array's end, and any value may stand there.
set libs [lassign $argv job top]
set out [open $job w]
puts $out "input_paths:"
puts $out "  - \['in/ref.v', 'in/ref.v.boxes'\]"
puts $out "  - \['in/net.v', 'in/ref.v.boxes'\]"
puts $out "verilog_design1_top: '$top'"
puts $out "verilog_design2_top: '$top'"
puts $out "liberty_files: \[[join [lmap lib $libs { string cat ' $lib ' }] {, }]\]"
puts $out "mode: reset"
puts $out "reset: {rst_core_n: 0, rst_cfg_n: 0}"
puts $out "reset_cycles: 8"
puts $out "golden_x: dont_care"
puts $out "coarse_cells: true"
puts $out "clock: \['clk_core', 'clk_cfg'\]"
puts $out "control_rule: off"
puts $out "constants: {scan_en: 0}"
puts $out "hints: \['in/stages'\]"
puts $out "threads: 8"
puts $out "budget_wall_s: 600"
puts $out "report_json: 'report.json'"
puts $out "log_file: 'eqcheck.log'"
close $out
