# Read the final netlist, the SDC and a SPEF back and hold them to the routed design

source flow/settings.tcl
set out $::env(VIEWS_DIR)
set corner $::env(VIEWS_CORNER)
set failures {}
proc fail {message} {
  puts "FAIL $message"
  lappend ::failures $message
}

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef -library $lef
}
foreach lib [dict get [dict create ss $slow_libs ff $fast_libs] $corner] {
  read_liberty $lib
}
read_verilog $::env(VIEWS_NETLIST)
link_design $top

# Ports against the routed design
set ports [dict create]
set handle [open $out/ports.txt]
foreach line [split [string trim [read $handle]] "\n"] {
  lassign $line kind name direction use
  if {$kind eq "port" && $use eq "SIGNAL"} {
    dict set ports $name $direction
  }
}
close $handle
set netlist_ports [dict create]
foreach bterm [[ord::get_db_block] getBTerms] {
  dict set netlist_ports [$bterm getName] [string tolower [$bterm getIoType]]
}
foreach name [lsort [dict keys $ports]] {
  if {![dict exists $netlist_ports $name]} {
    fail "port $name is missing from the netlist"
  } elseif {[dict get $netlist_ports $name] ne [dict get $ports $name]} {
    fail "netlist port $name is [dict get $netlist_ports $name], the design's is [dict get $ports $name]"
  }
}
foreach name [dict keys $netlist_ports] {
  if {![dict exists $ports $name]} {
    fail "netlist port $name is no port of the routed design"
  }
}
puts "netlist: [dict size $netlist_ports] ports, [llength [get_cells *]] instances"

# Constraints and parasitics
read_sdc $::env(VIEWS_SDC_OUT)
read_spef $::env(VIEWS_SPEF)

# A driver without parasitics is allowed only where its net has no load, as
# on the unused outputs of adder cells.
sta::with_output_to_variable text {report_parasitic_annotation -report_unannotated}
set listed 0
set unloaded 0
suppress_message STA 101
foreach line [split $text "\n"] {
  if {![string match " *" $line]} continue
  set name [string trim $line]
  incr listed
  # Unread input ports (the low address bits) are drivers too.
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    set net [get_nets -quiet -of_objects $pin]
  } elseif {[get_ports -quiet $name] ne ""} {
    set net [get_nets -quiet $name]
  } else {
    fail "unparsed driver $name in the annotation report"
    continue
  }
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction==input"]]} {
    fail "$name drives a loaded net without parasitics"
  } else {
    incr unloaded
  }
}
if {![regexp {Found ([0-9]+) unannotated drivers} $text -> count]
    || ![regexp {Found ([0-9]+) partially unannotated drivers} $text -> partial]
    || $count + $partial != $listed} {
  fail "annotation report unparsed: $listed drivers listed"
} elseif {$partial} {
  fail "$partial drivers with partial parasitics"
}
puts "spef $corner: $unloaded drivers without parasitics, none of them loaded"
report_worst_slack -max
report_worst_slack -min

if {[llength $failures]} {
  error "views netlist check: [llength $failures] failures"
}
puts "views netlist check $corner: ok"
