# eqcheck job of ECO 2's proof: tclsh tools/eco2_compare_job.tcl JOB TOP LIB...
# The spare sizing's job on ECO 2's resynthesized netlist (in/reference.v) and
# release 1.3's netlist rewired from its spares (in/rewired.v)
set libs [lassign $argv job top]
exec tclsh [file join [file dirname [info script]] sizing_compare_job.tcl] $job $top {*}$libs
set in [open $job]
set text [read $in]
close $in
set out [open $job w]
puts -nonewline $out [regsub -line {^input_paths:.*$} $text "input_paths: \['in/reference.v', 'in/rewired.v'\]"]
close $out
