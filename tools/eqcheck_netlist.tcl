# Copy of a layout netlist without the scan outputs, for eqcheck: tclsh tools/eqcheck_netlist.tcl IN OUT
# The reference has no scan_out (gatesyn ref --remove-port), so the port, its
# declaration and the assigns that drive it are dropped here too.
lassign $argv from to
set in [open $from]
set text [read $in]
close $in
set out [open $to w]
foreach line [split $text \n] {
  if {[regexp {^\s*output\s+\[15:0\]\s+scan_out;} $line]} continue
  if {[regexp {^\s*assign\s+scan_out\[} $line]} continue
  regsub {^(\s*)scan_out,\s*$} $line {} line
  regsub {,\s*scan_out(\s*\);?)\s*$} $line {\1} line
  puts $out $line
}
close $out
