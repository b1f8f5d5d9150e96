# SRAM clock gates of release 1.5 (make check-macro-gates): every macro clock
# pin is driven through a buffer from a gate of its own, whose clock comes
# from an ungated branch of its clock's tree.
# MACRO_GATE_DATABASE names another database, such as a planted copy.
# MACRO_GATE_FAULT=rehung moves one macro's clock pin onto the leaf net of its
# capture flops, as the clock-tree step of releases 1.0 to 1.4 would, before
# the check.

source flow/settings.tcl
set database $flow_dir/eco/$top.odb
if {[info exists ::env(MACRO_GATE_DATABASE)]} {
  set database $::env(MACRO_GATE_DATABASE)
}
read_db $database
set block [ord::get_db_block]

proc driver_of {net} {
  if {$net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc loads_of {net} {
  lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }
}

proc master_of {inst} {
  [$inst getMaster] getName
}

set srams {}
foreach inst [$block getInsts] {
  if {[master_of $inst] eq $sram_master} {
    lappend srams $inst
  }
}
if {[llength $srams] != 8} {
  error "expected 8 instances of $sram_master, found [llength $srams]"
}

# Planted fault
if {[info exists ::env(MACRO_GATE_FAULT)]} {
  if {$::env(MACRO_GATE_FAULT) ne "rehung"} {
    error "MACRO_GATE_FAULT must be rehung, not $::env(MACRO_GATE_FAULT)"
  }
  set sram [lindex $srams 0]
  regsub {\.u_macro$} [$sram getName] {} wrapper
  foreach inst [$block getInsts] {
    if {[string match "$wrapper.read_data*" [$inst getName]]} {
      set leaf [[$inst findITerm CLK] getNet]
      break
    }
  }
  set pin [$sram findITerm clk]
  $pin disconnect
  $pin connect $leaf
  puts "macro gate fault: [$sram getName] clock pin moved to [$leaf getName]"
}

# Each macro pin
set failures 0
set gates {}
foreach sram $srams {
  set name [$sram getName]
  set pin [$sram findITerm clk]
  set buffer [driver_of [$pin getNet]]
  set problem ""
  if {$buffer eq "" || ![string match BUF* [master_of $buffer]]} {
    set problem "its clock pin is not driven by a buffer"
  } elseif {[llength [loads_of [$pin getNet]]] != 1} {
    set problem "its clock net [[$pin getNet] getName] has other loads"
  } else {
    set gate [driver_of [[$buffer findITerm A] getNet]]
    if {$gate eq "" || ![string match ICG* [master_of $gate]]} {
      set problem "its buffer [$buffer getName] is not driven by a clock gate"
    } elseif {[llength [loads_of [[$gate findITerm GCLK] getNet]]] != 1} {
      set problem "its gate [$gate getName] drives other loads"
    } elseif {[dict exists $gates [$gate getName]]} {
      set problem "its gate [$gate getName] also clocks [dict get $gates [$gate getName]]"
    } elseif {![string match "[regsub {\.u_macro$} $name {}].*" [$gate getName]]} {
      set problem "its gate [$gate getName] is not the gate of its own wrapper"
    } else {
      dict set gates [$gate getName] $name
      set upstream [driver_of [[$gate findITerm CLK] getNet]]
      while {$upstream ne "" && [string match BUF* [master_of $upstream]]} {
        set upstream [driver_of [[$upstream findITerm A] getNet]]
      }
      if {$upstream ne ""} {
        set problem "the clock of its gate [$gate getName] passes [$upstream getName] ([master_of $upstream])"
      }
    }
  }
  if {$problem eq ""} {
    puts [format "macro %-24s gate %-36s buffer %s" $name [$gate getName] [$buffer getName]]
  } else {
    puts "macro $name FAIL: $problem"
    incr failures
  }
}
if {$failures} {
  error "macro gate check: $failures of [llength $srams] macro clock pins are not driven through a gate of their own"
}
puts "macro gate check: every one of the [llength $srams] macro clock pins is driven through a buffer from a gate of its own on an ungated branch"
