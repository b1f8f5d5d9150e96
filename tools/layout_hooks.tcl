# Layout tool commands and output that the flow relies on, for the clock-tree, route and eco stages

# Inputs of a gate that carry one signal are timed one at a time, as the
# sign-off timer does. Timed as switching together they read up to 25 ps
# slower on the CORDIC adders at SS and 3.6 ps faster on one hold path at FF.
proc time_inputs_alone {} {
  set_joint_inputs 0
}

# Hold repair of the ends under the margin alone. Without -hold_missed_only
# the tool also pads ends that already meet it: 2,372 buffers for 92 ends
# at FF on the routed design, against 94.
proc repair_hold_misses {margin} {
  repair_timing -hold -hold_margin $margin -hold_missed_only
}

proc stream_gds {platform out} {
  write_gds -tech $platform/KLayout/asap7.lyt \
    -cells [list $platform/gds/asap7sc7p5t_28_L_220121a.gds $platform/gds/asap7sc7p5t_28_SL_220121a.gds] \
    -allow_empty {fakeram.*} $out
}

# Global route that prints the router's own overflow figure. The router wrote
# no congestion report file on this design, so the figure is read from the
# total row of the table that -verbose prints, and the stage stops where that
# row is missing or its figure is not a count.
proc global_route_overflow {args} {
  tee -variable output [list global_route -verbose {*}$args]
  puts "global route overflow: [router_overflow $output]"
}

proc router_overflow {output} {
  set table 0
  foreach line [split $output \n] {
    if {[string match {*Final congestion report*} $line]} {
      set table 1
    } elseif {$table && [regexp {^Total\s.*\s(\S+)$} [string trimright $line] -> overflow]} {
      if {![string is digit -strict $overflow]} {
        error "global route: the router's total overflow '$overflow' is not a number"
      }
      return $overflow
    }
  }
  error "global route: no total overflow in the router's congestion table"
}
