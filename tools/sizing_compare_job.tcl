# eqcheck job of the spare sizing: tclsh tools/sizing_compare_job.tcl JOB TOP LIB...
# The job of ECO 1's comparison, turned into a proof: release 1.2's
# resynthesized netlist against release 1.0's routed netlist with sizing case
# 1 wired from spare cells, register by register, every point decided.
set libs [lassign $argv job top]
exec tclsh [file join [file dirname [info script]] eco_compare_job.tcl] $job $top {*}$libs
set in [open $job]
set lines [split [string trimright [read $in]] \n]
close $in
set out [open $job w]
foreach line $lines {
  switch -glob -- $line {
    "input_paths:*" {
      puts $out "input_paths: \['in/release_1_2.v', 'in/case1.v'\]"
    }
    "search:*" - "max_reported_differences:*" {}
    "threads:*" {
      puts $out "threads: 4"
    }
    "budget_wall_s:*" {
      puts $out "budget_wall_s: 1800"
    }
    default {
      puts $out $line
    }
  }
}
close $out
