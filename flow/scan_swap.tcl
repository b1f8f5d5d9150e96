# Scan swap: every flop but the synchronizers' becomes its scan twin (sourced by the floorplan)
# The placer has no scan insertion, so the swap is done on the database. The
# twin keeps the flop's name, place and nets, and its SE pin joins scan_en.
# SI stays open until the chains are stitched after global placement.

set twin_of [dict create {*}$scan_twins]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^(DFFHQNx[0-9])_ASAP7_75t_(.*)$} [[$inst getMaster] getName] -> flop vt]} continue
  set excluded 0
  foreach pattern $scan_excluded {
    if {[string match $pattern $name]} {
      set excluded 1
    }
  }
  if {$excluded} continue
  if {![dict exists $twin_of $flop]} {
    error "flop $name ($flop) has no scan twin"
  }
  set twin [$db findMaster [dict get $twin_of $flop]_ASAP7_75t_$vt]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan flops: $swapped"
