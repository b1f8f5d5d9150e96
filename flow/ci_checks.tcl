# Checks of the placed design that stop the CI flow (sourced by global placement)

set failures {}

# Unconstrained endpoints
# The first stages of the reset synchronizers are bounded by set_max_delay
# from their unclocked reset pins, which check_setup does not count.
set unconstrained [with_output_to_variable text { check_setup -unconstrained_endpoints -verbose }]
foreach line [split $text \n] {
  if {![regexp {^\s+(\S+)$} $line -> endpoint]} continue
  if {[string match {*u_c*_reset_sync.stage1*/D} $endpoint]} continue
  lappend failures "unconstrained endpoint $endpoint"
}

# Constraints that match nothing
# Every object list of the SDC must find something; read_sdc only warns.
set sdc_log [with_output_to_variable text { read_sdc $sdc_file }]
if {[regexp -line {.*not found.*} $text found]} {
  lappend failures "a constraint matches nothing: $found"
}

# Macros
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro [$inst getName] is [$inst getPlacementStatus]"
  }
}
set die [$block getDieArea]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend failures "macro [$inst getName] lies outside the die"
  }
}

# Legality and supplies
# Global placement leaves cells off the rows, so a trial legalization is made
# for these checks and then taken back.
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
      break
    }
  }
}
begin_trial
detailed_placement
if {[catch { check_placement } error]} {
  lappend failures "check_placement: $error"
}
foreach net {VDD VSS} {
  if {[catch { check_power_grid -net $net } error]} {
    lappend failures "power grid of $net: $error"
  }
}
end_trial -undo

if {[llength $failures]} {
  error "CI checks failed:\n[join $failures \n]"
}
puts "CI checks passed: constraints, endpoints, macros, supplies"
