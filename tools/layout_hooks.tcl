# Layout tool commands that OpenROAD lacks, for the clock-tree, route and eco stages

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
