# Prints the RTL file list of design.json: tclsh flow/design_files.tcl design.json
package require json
set in [open [lindex $argv 0]]
set design [json::json2dict [read $in]]
close $in
puts [join [dict get $design files] " "]
