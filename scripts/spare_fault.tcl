# Copy of the routed database with one spare wired into the logic, for seeing
# the spare map fail: SPARE_FAULT (input or output) and SPARE_FAULT_DATABASE
# in the environment

source flow/settings.tcl
read_db $flow_dir/eco/$top.odb
set block [ord::get_db_block]
set fault $::env(SPARE_FAULT)
if {$fault ni {input output}} {
  error "SPARE_FAULT must be input or output, not $fault"
}

# First connected input and the output of a cell
proc signal_pins {inst} {
  set input ""
  set output ""
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    if {[$iterm isInputSignal] && $input eq "" && [$iterm getNet] ne "NULL"} {
      set input $iterm
    }
    if {[$iterm isOutputSignal]} {
      set output $iterm
    }
  }
  list $input $output
}

# The logic cell nearest to the spare, flops aside
set spare [$block findInst [dict get {input spare_3_1_nand0 output spare_3_1_inv0} $fault]]
if {$spare eq "NULL"} {
  error "no spare of island 3_1 in $flow_dir/eco/$top.odb"
}
lassign [$spare getLocation] spare_x spare_y
set nearest ""
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match spare_* [$inst getName]] || [$master getType] ne "CORE" || [$master isSequential]} continue
  lassign [$inst getLocation] x y
  set distance [expr {hypot($x - $spare_x, $y - $spare_y)}]
  if {$nearest ne "" && $distance >= [lindex $nearest 0]} continue
  lassign [signal_pins $inst] input output
  if {$input ne "" && $output ne "" && [$output getNet] ne "NULL"} {
    set nearest [list $distance $input $output]
  }
}
lassign $nearest distance input output

# input: the spare's first input moves from its tie net to the cell's output
# net. output: the cell's first input moves onto a new net from the spare.
# The spare stage marks its cells and tie nets don't-touch, which the edit
# must lift.
lassign [signal_pins $spare] spare_input spare_output
$spare setDoNotTouch 0
[$spare_input getNet] setDoNotTouch 0
if {$fault eq "input"} {
  $spare_input disconnect
  $spare_input connect [$output getNet]
  puts "spare fault: [$spare getName]/[[$spare_input getMTerm] getName] moved onto [[$output getNet] getName]"
} else {
  set net [odb::dbNet_create $block spare_fault_load]
  $spare_output connect $net
  $input disconnect
  $input connect $net
  puts "spare fault: [$spare getName]/[[$spare_output getMTerm] getName] drives [[$input getInst] getName]/[[$input getMTerm] getName]"
}
write_db $::env(SPARE_FAULT_DATABASE)
