# eqcheck job of release 1.5 against release 1.4: tclsh tools/power_equivalence_job.tcl JOB TOP LIB...
# The CI job from reset, with release 1.4's RTL as the reference and release
# 1.5's netlist as the candidate. clock_gates: as_enables reads every library
# clock gate as the load enable of the flops behind it, in both designs.
set libs [lassign $argv job top]
exec tclsh [file join [file dirname [info script]] eqcheck_job.tcl] $job $top {*}$libs
set in [open $job]
set text [read $in]
close $in
set text [string map {in/ref.v in/release_1_4.v in/net.v in/release_1_5.v} $text]
regsub -line {^control_rule: off$} $text "&\nclock_gates: as_enables" text
regsub -line {^threads: .*$} $text {threads: 4} text
regsub -line {^budget_wall_s: .*$} $text {budget_wall_s: 900} text
set out [open $job w]
puts -nonewline $out $text
close $out
