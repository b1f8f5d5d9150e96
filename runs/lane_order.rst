Lane order of the accumulation
==============================

The accumulators add one antenna group a cycle and saturate after each addition (specification,
"Accumulation"). At one lane the groups are the antennas 0, 1, 2 and 3 in turn, and at two lanes
the pairs 0+1 and then 2+3. While no sum saturates the order changes nothing, but a sum that
reaches the 24-bit bound with products of mixed signs ends at a different value in each order.
The two-lane derivative therefore has a case set of its own, ``tests/cases/two_lane``, with the
same stimulus as ``tests/cases`` and the results of the two-lane order. The bench reads the set of
the design it runs (``DERIVATIVE_L2`` selects the derivative) and already fails when a case header
gives another lane count than ``CONFIG``.

Saturating cases that were there
--------------------------------

We first computed the three cases that already saturate a sum in the one-lane order, with the
reference model and the antenna groups given explicitly (``model.estimate(..., groups=...)``).
Results are the final CFO and timing of the one user.

=================  ===========  ===========  ====================  ====================
case               one lane     two lanes    two lanes, 0+2, 1+3   one lane, 3 to 0
=================  ===========  ===========  ====================  ====================
ru996_saturate     -3302 / -5   -3301 / -5   -3303 / -5            -3306 / -5
saturate_negative  -4159 / -51  -4191 / -51  -4191 / -51           -4191 / -51
saturate_pilot     0 / -12      0 / -12      0 / -12               0 / -12
=================  ===========  ===========  ====================  ====================

So two of them already differed between one and two lanes. ``ru996_saturate`` does because its
random channels give the four antennas products of mixed signs where the real part of the sum sits
at the bound, and it tells every order apart, by 1 to 4 LSB. ``saturate_negative`` differs by 32
LSB between one and two lanes, but at two lanes its CFO is the same for the pairs 0+1, 2+3 and 0+2,
1+3, since its conjugate sum ends at (137, -213) and (136, -214). ``saturate_pilot`` gives the four
antennas products of one sign on every tone, so no order changes it. Before this change, only a 2
LSB difference in one random case stood between the bench and a two-lane design that summed the
wrong pairs.

The directed case
-----------------

Case ``saturate_order`` (number 20 in both sets) is one 996-tone user with planned samples. Its
conjugate sum climbs to 4,000 below 2^23 - 1 on both components. One tone then gives the four
antennas +P, -P, +P, -P on the real part and +P, +P, -P, -P on the imaginary part (P = 8,184),
and the sum comes back down by the 8,380,416 that it climbed. Its pilot sum does the same on the
real part with +Q, -Q, +Q, -Q (Q = 16,368) at 8,191 below the bound, and ends with 65,472 on the
imaginary part. The model gives:

=========================  ==================  ==================  ======  ======
order                      conjugate sum       pilot sum           CFO     timing
=========================  ==================  ==================  ======  ======
one lane                          7    -8177      -8177    65472    -6550      37
two lanes                      4191    -8177          0    65472    -4578      34
two lanes, 0+2 then 1+3       -8177     4191     -24545    65472    11131      42
one lane, antenna 3 first      4191     4191          0    65472     3276      34
=========================  ==================  ==================  ======  ======

``tests/cases/case_20.hex`` expects -6550 and 37, and ``tests/cases/two_lane/case_20.hex`` expects
-4578 and 34. The generator writes this table into the README of each set, and the model's
self-test checks that the two sets differ only in their results, and only in ``ru996_saturate``,
``saturate_negative`` and ``saturate_order``.

Runs
----

Bench on RTL, ``signoff run CONFIG --only design,bench -j 3``, before the mutant tests below were
added:

==========================  ===============  ===============
figure                      one lane         two lanes
==========================  ===============  ===============
runs passed                 9 of 9           9 of 9
estimate latency (cycles)   12,352           6,208
loop turnaround (cycles)    23               16
RTL simulation (s)          27.4             19.7
==========================  ===============  ===============

With those tests the configuration runs below took 28.8 s at one lane and 20.0 s at two, with the
same latency and turnaround, under the 40 s of sign-off's bench check.

Faults, each run once by hand in a scratch copy with ``--only design,bench`` and again through
``signoff run CONFIG --only faults -j 3``, which caught all four:

* ``two_lane_results`` (one lane): ``case_20.hex`` with the results of the two-lane set, header
  kept. ``BENCH FAIL: workload case_20: case_20: got user 0 cfo -6550 timing 37 last 1 error 0,
  expected user 0 cfo -4578 timing 34 last 1 error 0``.
* ``one_lane_results`` (two lanes): the reverse. ``BENCH FAIL: workload case_20: case_20: got user
  0 cfo -4578 timing 34 last 1 error 0, expected user 0 cfo -6550 timing 37 last 1 error 0``.
* ``lane_pairs_swapped.patch`` (two lanes): lane ``j`` takes antennas ``2j`` and ``2j+1``, so the
  pairs become 0+2 and 1+3. ``BENCH FAIL: workload case_07: case_07: got user 0 cfo -3303 timing
  -5 ..., expected user 0 cfo -3301`` and ``BENCH FAIL: workload case_20: case_20: got user 0 cfo
  11131 timing 42 ..., expected user 0 cfo -4578 timing 34``.
* ``antenna_order_reversed.patch`` (one lane): the groups of a tone in reverse order. ``case_07``
  got -3306 for -3302, ``case_17`` -4191 for -4159 and ``case_20`` 3276 / 34 for -6550 / 37.

In every one the RTL gave exactly the value that the model gives for that order.

Configuration runs, ``signoff run CONFIG --only lock,design,bench,mutants,coverage -j 3``:

==================  ====================  ====================  ====================
check               two lanes, first      two lanes, final      one lane, final
==================  ====================  ====================  ====================
design, bench       pass                  pass                  pass
coverage            100% / 100%           100% / 100%           100% / 100%
mutants, all        27 of 30              30 of 30              30 of 30
mutants, control    19 of 20              20 of 20              19 of 20
==================  ====================  ====================  ====================

Coverage is of lines and branches (1,028 and 373). The four survivors of the first two-lane run
got tests, which the testbench README lists with each mutant. The one-lane control survivor is the
lane's ``stripped_valid`` (``cfo_lane.sv`` line 362), which no port shows and the lane's unit
testbench catches. ``make bench-random`` passed its nine runs at one lane and with
``DESIGN=anianiau_cfo_l2``, ``make bench-lane`` its three seeds, and ``make model-test`` 22 of 22
tests.

Not run
-------

The ``lock`` check reported N/A in these runs, because the worktree they ran in has no locked
folder beside it. Both locked limits files were compared by hand with the locked copies and are
equal. No netlist of either design was simulated with the new case, since the derivative has not
been synthesized yet, so gate-level runs of ``saturate_order`` are still to come. Other mutant
draws (``--seed``) were not run, and neither was a whole sign-off.
