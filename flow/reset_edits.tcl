# Core reset ECO: the edit list for flow/eco_edits.tcl, found by query on the
# start database. Two flops hold back the core reset's assertion, and a clk_cfg
# flop of the synchronizer's second stage gates the three AXI4-Lite readies.

read_db $::env(ECO_START_DB)
set block [ord::get_db_block]
set prefix $::env(ECO_PREFIX)

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "reset_edits: no cell $name in the start database"
  }
  return $inst
}

proc output_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "reset_edits: [$inst getName] $pin drives nothing"
  }
  return $net
}

# Input pins on a net, other than the scan inputs of the chain
proc functional_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SI"} continue
    lappend loads [list [[$iterm getInst] getName] $pin]
  }
  if {![llength $loads]} {
    error "reset_edits: [$net getName] has no load"
  }
  return $loads
}

# Start cells
set sync ${prefix}u_core_reset_sync
set axil ${prefix}u_axil
set stage1 [find_inst "$sync.stage1_n\$_DFF_P_"]
set stage2 [find_inst "$sync.stage2_n\$_DFF_P_"]
set reset_now [output_net $stage2 QN]
set readies {}
foreach ready {aw w ar} {
  dict set readies $ready [output_net [find_inst "$axil.${ready}_ready_q\$_DFF_P_"] QN]
}
set cfg_flops {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match "$axil.*" $name] && [string match SDF* [[$inst getMaster] getName]]} {
    lappend cfg_flops $name
  }
}
if {[llength $cfg_flops] < 10} {
  error "reset_edits: only [llength $cfg_flops] scan flops under $axil"
}

set edits {}

# New nets
set stage3 "$sync.g_hold.stage3_n\$_DFF_P_"
set stage4 "$sync.g_hold.stage4_n\$_DFF_P_"
set ahead "$axil.core_reset_ahead_q\$_DFF_P_"
foreach net {stage3_d stage3_qn stage4_d stage4_qn reset_held} {
  lappend edits "net $sync.$net"
}
foreach net {core_reset_ahead_qn core_reset_ahead aw_ready_n w_ready_n ar_ready_n} {
  lappend edits "net $axil.$net"
}

# Held assertion. The flops keep the complement, so the AND of the three
# outputs is the reset that acts once stages 2 to 4 are all low.
lappend edits "cell $sync.stage3_inv INVxp33_ASAP7_75t_L A [$reset_now getName] Y $sync.stage3_d"
lappend edits "flop $stage3 DFFHQNx1_ASAP7_75t_L D $sync.stage3_d QN $sync.stage3_qn"
lappend edits "cell $sync.stage4_inv INVxp33_ASAP7_75t_L A $sync.stage3_qn Y $sync.stage4_d"
lappend edits "flop $stage4 DFFHQNx1_ASAP7_75t_L D $sync.stage4_d QN $sync.stage4_qn"
lappend edits "cell $sync.held_and AND3x1_ASAP7_75t_L A [$reset_now getName] B $sync.stage3_qn C $sync.stage4_qn Y $sync.reset_held"

# Readies gated ahead of the reset
lappend edits "flop $ahead SDFHx1_ASAP7_75t_L D [$reset_now getName] QN $axil.core_reset_ahead_qn"
lappend edits "cell $axil.core_reset_ahead_inv INVxp33_ASAP7_75t_L A $axil.core_reset_ahead_qn Y $axil.core_reset_ahead"
dict for {ready net} $readies {
  lappend edits "cell $axil.${ready}_ready_gate OR2x2_ASAP7_75t_L A [$net getName] B $axil.core_reset_ahead Y $axil.${ready}_ready_n"
}

# Every load of the old reset takes the held one, and every load of a
# registered ready but the chain's next flop takes the gated one
foreach load [functional_loads $reset_now] {
  lappend edits "reconnect [join $load] $sync.reset_held"
}
dict for {ready net} $readies {
  foreach load [functional_loads $net] {
    lappend edits "reconnect [join $load] $axil.${ready}_ready_n"
  }
}

# Places and clocks: the held stages beside the synchronizer, the ahead flop
# beside the slave's other view of the core reset
foreach cell [list $stage3 $stage4 $sync.stage3_inv $sync.stage4_inv $sync.held_and] {
  lappend edits "near $cell [$stage2 getName]"
}
lappend edits "near $ahead $axil.core_reset_q\$_DFF_P_"
foreach flop [list $stage3 $stage4] {
  lappend edits "peers $flop [$stage2 getName] [$stage1 getName]"
}
lappend edits "peers $ahead [lsort $cfg_flops]"

set out [open $::env(ECO_EDITS) w]
puts $out [join $edits \n]
close $out
puts "reset_edits: [llength $edits] edits, [llength [functional_loads $reset_now]] loads of the core reset, [llength $cfg_flops] clk_cfg peers"
