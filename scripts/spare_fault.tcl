# Copy of the routed database with one spare wired wrongly, for seeing the
# spare map and the scan check fail: SPARE_FAULT and SPARE_FAULT_DATABASE in
# the environment, and SPARE_USED for the faults of a used spare.
#   input   an unused spare's input moves off its tie net onto the logic
#   output  an unused spare's output drives a logic cell's input
#   chain   the used flop leaves its scan chain, the flop after it taking the
#           used flop's scan input
#   held    a used gate's first input on the logic moves onto its tie net

source flow/settings.tcl
read_db $flow_dir/eco/$top.odb
set block [ord::get_db_block]
set fault $::env(SPARE_FAULT)
if {$fault ni {input output chain held}} {
  error "SPARE_FAULT must be input, output, chain or held, not $fault"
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

# Spares that the release wired into the logic
set used {}
if {[info exists ::env(SPARE_USED)]} {
  set in [open $::env(SPARE_USED)]
  foreach line [split [read $in] \n] {
    if {![string match #* $line] && [string trim $line] ne ""} {
      lappend used [string trim $line]
    }
  }
  close $in
}
if {$fault in {chain held} && ![llength $used]} {
  error "SPARE_FAULT=$fault needs the used spares in SPARE_USED"
}

# The spare stage marks its cells and tie nets don't-touch, which the edit
# must lift.
proc release {inst} {
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      [$iterm getNet] setDoNotTouch 0
    }
  }
}

if {$fault eq "chain"} {
  set flop ""
  foreach name $used {
    set inst [$block findInst $name]
    if {[[$inst getMaster] isSequential]} {
      set flop $inst
      break
    }
  }
  if {$flop eq ""} {
    error "no flop among the used spares of $::env(SPARE_USED)"
  }
  set scan_input [[$flop findITerm SI] getNet]
  lassign [signal_pins $flop] input output
  set moved {}
  foreach iterm [[$output getNet] getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
      release [$iterm getInst]
      $iterm disconnect
      $iterm connect $scan_input
      lappend moved [[$iterm getInst] getName]
    }
  }
  if {![llength $moved]} {
    error "[$flop getName] drives no scan input"
  }
  puts "spare fault: [$flop getName] off its chain, [join $moved { }] now on its scan input net [$scan_input getName]"
} elseif {$fault eq "held"} {
  set gate ""
  foreach name $used {
    set inst [$block findInst $name]
    if {![[$inst getMaster] isSequential]} {
      set gate $inst
      break
    }
  }
  if {$gate eq ""} {
    error "no gate among the used spares of $::env(SPARE_USED)"
  }
  regexp {^spare_((?:ch)?\d+_\d+)_} [$gate getName] -> island
  set tie [$block findNet spare_${island}_tie]
  lassign [signal_pins $gate] input output
  foreach iterm [$gate getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $tie} {
      set input $iterm
      break
    }
  }
  release $gate
  $tie setDoNotTouch 0
  puts "spare fault: [$gate getName]/[[$input getMTerm] getName] moved from [[$input getNet] getName] onto [$tie getName]"
  $input disconnect
  $input connect $tie
} else {
  # The logic cell nearest to an unused spare of island 3_1, flops aside
  set spare ""
  foreach inst [$block getInsts] {
    if {[string match [dict get {input spare_3_1_nand* output spare_3_1_inv*} $fault] [$inst getName]] &&
        [$inst getName] ni $used} {
      set spare $inst
      break
    }
  }
  if {$spare eq ""} {
    error "no unused spare of island 3_1 in $flow_dir/eco/$top.odb"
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
  lassign [signal_pins $spare] spare_input spare_output
  release $spare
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
}
write_db $::env(SPARE_FAULT_DATABASE)
