ECO stage
=========

The eco stage follows ``route`` and is now the last stage of the flow. Sign-off, ``make views``
and the own checks read its DEF, GDS and database, and ``make signoff`` builds it first. It reads
the routed database, extracts parasitics in OpenROAD with the kit's rules and the platform's via
resistance, as sign-off does, and times SS and FF in one session on that SPEF, set up as
``runs/flow_correlation.rst`` describes. It then acts on any setup endpoint under a guard of
2.0 ps, any hold endpoint under a guard of 6.0 ps and any slew, capacitance or fanout violation.
Setup is repaired to its guard and hold to the 10 ps margin of the clock-tree and route stages,
both on the routed wires inside an incremental global route. The hold guard was 2.0 ps in the
planted runs below and was raised to 6.0 ps for the final database (see its section). The nets whose pins changed or moved lose their wires and are routed again. Fill, the
supply connections and the GDS follow. A second session extracts the saved stage again and fails
the stage if any endpoint misses setup or hold at either corner or any electrical limit is broken.
Where the first session finds nothing, the stage keeps the route stage's database, DEF and GDS as
they are and says so in its log.

A miss can be planted through make, for example ``make eco ECO_EXTRA_HOLD=7``, which raises the
hold guard by 7 ps, or ``ECO_EXTRA_SETUP``, which raises the setup guard. The variables are part of
the stage's input stamp, so a later plain ``make eco`` rebuilds the normal stage.

Today's database
----------------

``make eco`` on the route stage of commit 0c689ec (rebuilt from that commit with the same DEF) took
39 s and changed nothing::

    eco before
    corner slow: worst setup slack 36.91 ps, worst hold slack 19.17 ps
    corner fast: worst setup slack 242.39 ps, worst hold slack 8.34 ps
    electrical violations: slew 0, capacitance 0, fanout 0
    eco found: 0 setup endpoints under 2.0 ps, 0 hold endpoints under 2.0 ps, 0 electrical violations
    eco: unchanged, nothing to repair, the route stage's database and GDS are kept as they are
    eco check: every endpoint meets setup and hold at both corners, no electrical violation

The eco DEF is byte for byte the route DEF of 00:37 UTC. Sign-off's timing on it is in the last
section.

The final database
------------------

On the closure database of commit 0e85454, whose tree and route stages pad only the ends under
the hold margin, the stage found six hold ends under its guard and mended them::

    eco before
    corner slow: worst setup slack 39.41 ps, worst hold slack 19.58 ps
    corner fast: worst setup slack 251.60 ps, worst hold slack 3.81 ps
    eco found: 0 setup endpoints under 2.0 ps, 6 hold endpoints under 6.0 ps, 0 electrical violations
    eco changed: 108 cells added, 228 nets routed again
    eco router violations: 0
    eco after
    corner fast: worst setup slack 251.59 ps, worst hold slack 10.07 ps
    eco check: every endpoint meets setup and hold at both corners, no electrical violation

The hold margin of 10 ps applies to every end below it, so the repair padded more ends than the
six under the guard. The whole sign-off on the saved stage read +10.03 ps of hold at FF and +39.43 ps
of setup at SS, against the stage's +10.07 and +39.41 ps (``whole3`` in ``closure_signoff.rst``).

Planted hold miss
-----------------

With ``ECO_EXTRA_HOLD=7`` the hold guard was 9 ps, and 12 endpoints at FF lay under it. Hold repair
then took the 92 endpoints under 10 ps::

    eco found: 0 setup endpoints under 2.0 ps, 12 hold endpoints under 9.0 ps, 0 electrical violations
    [INFO RSZ-0046] Found 92 endpoints with hold violations.
        final |       7 |      94 |            0 |    +0.0% |  10.043 |   0.000 | u_table.g_byte\[167\].value_q\[4\]$_DFF_P_/SI
    eco changed: 94 cells added, 215 nets routed again
    eco router violations: 1
    eco router violations: 0

The first detailed route left one cut-spacing marker on V3 between ``net4182`` and ``net5420`` after
51 s. The stage then removed the wires of the nets that the markers name and routed once more,
which closed the route in 17 s. The whole ``make eco`` took 2 min 28 s. Sign-off's routing check
(``--only routing``) passed on this database, 6 of 6 items.

====================================  =============  =============
figure                                before         after
====================================  =============  =============
cells (no fill or taps)               75,690         75,784
cell and SRAM area                    22,081.5 um2   22,086.9 um2
setup slack at SS, eco stage          36.91 ps       37.17 ps
setup slack at SS, sign-off           36.95 ps       37.21 ps
hold slack at FF, eco stage           8.34 ps        10.05 ps
hold slack at FF, sign-off            8.37 ps        10.03 ps
hold slack at SS, eco stage           19.17 ps       19.18 ps
setup slack at FF, eco stage          242.39 ps      242.38 ps
setup slack at FF, sign-off           242.65 ps      243.69 ps
router violations                     0              0
====================================  =============  =============

The 94 cells are hold buffers, and 7 cells were resized. The "before" sign-off figures are from
``slack_route`` and the "after" ones from ``slack_eco_planted``, both ``signoff run --only slack -j
4``. The sign-off runs were made while the guard stood at 1.0 ps and the plant at 8 ps. The same
9 ps hold guard with the final settings gave a DEF with the same SHA-256 (``1746190a``), so their
figures hold for it.

An earlier planted run repaired hold with the layout tool's default, which also pads ends that
already meet the margin. It added 2,372 buffers for the same 92 ends and rerouted 4,807 nets, so
the stage now pads only the ends under the margin (a hook in ``tools/layout_hooks.tcl``).

Planted setup miss
------------------

With ``ECO_EXTRA_SETUP=39`` the setup guard was 41 ps, and 11 endpoints at SS lay under it. Setup
repair sized 19 cells up or down on the routed wires, and the router closed at its first call::

    eco found: 11 setup endpoints under 41.0 ps, 0 hold endpoints under 2.0 ps, 0 electrical violations
    [INFO RSZ-0051] Resized 19 instances: 18 up, 0 up match, 1 down, 0 VT
    eco changed: 0 cells added, 50 nets routed again
    eco router violations: 0

====================================  =============  =============
figure                                before         after
====================================  =============  =============
cells (no fill or taps)               75,690         75,690
cell and SRAM area                    22,081.5 um2   22,082.0 um2
setup slack at SS, eco stage          36.91 ps       41.28 ps
setup slack at SS, sign-off           36.95 ps       41.39 ps
hold slack at FF, eco stage           8.34 ps        8.33 ps
hold slack at FF, sign-off            8.37 ps        8.36 ps
setup slack at FF, eco stage          242.39 ps      245.89 ps
setup slack at FF, sign-off           242.65 ps      246.88 ps
router violations                     0              0
====================================  =============  =============

``make eco`` took 1 min 23 s. Sign-off's slack and routing checks (``slack_eco_setup``, ``--only
slack,routing``) passed on this database, which was then replaced by the normal one.

Checks seen to fail
-------------------

* The route stage, run in a scratch copy with the router's limit at 2 s, stopped with 52,072
  violations and failed without saving the stage::

      route router violations: 52072
      Error: route.tcl, 34 route: the router left 52072 violations, see build/flow/route/drc.rpt

* The closing check of the eco stage, given a copy of the eco SPEF with every capacitance times
  four, failed::

      corner slow: worst setup slack -731.99 ps, worst hold slack -16.69 ps
      Error: eco_check.tcl, 23 eco check: 4766 endpoints miss setup or hold, 1835 electrical violations

* In the first planted run the stage failed on the router's one marker, before the second call was
  added.

Router time
-----------

The detailed router takes about 9 s of wall time on this design at eight threads (9.1 s in the
last route run, 19 s for the whole stage), so the limit of 600 s is only a guard against a run that
has gone wrong. Both routed stages now fail on any marker that the router leaves, with its count,
so a slow machine can no longer save a database with violations.

Sign-off on the eco stage
-------------------------

``signoff run signoff/anianiau_cfo.toml --only slack -j 4`` on the normal eco stage
(``slack_eco``), with the configuration's files now naming ``build/flow/eco``, passed with the
same figures as on the route stage::

    PASS  slack        36 of 36 items passed, 248 s
    figures: period_ns=0.893 setup_slack_ns=0.036949 hold_slack_ns=0.008365

=============  =========  =========  =========  =========
mode, corner   setup      hold       eco setup  eco hold
=============  =========  =========  =========  =========
func, SS       36.95 ps   19.22 ps   36.91 ps   19.17 ps
func, FF       242.65 ps  8.37 ps    242.39 ps  8.34 ps
func, TT       171.10 ps  13.92 ps   n/a        n/a
shift, SS      149.84 ps  19.22 ps   n/a        n/a
shift, FF      290.73 ps  8.37 ps    n/a        n/a
=============  =========  =========  =========  =========

The eco columns are the stage's own figures from its log. The stage times one mode, the flow's
mode of the SDC, in which ``scan_en`` and ``test_mode`` are free and both the functional and the
scan paths are timed at the functional clocks. It does not time TT.

``make views`` then built and checked every hand-off view from the eco stage (``views: ok``), and
``make check-vt check-utilization check-clocks`` passed on its database. The scan, four-state and
workload checks were not run on it, since its netlist is the route stage's.

Not checked
-----------

* The slew, capacitance and fanout repair of the stage never ran, because neither the database nor
  the planted runs had anything for it.
* After each planted ECO, setup at FF on the ``est_ready`` paths read 1.31 ps (hold plant) and 0.99
  ps (setup plant) apart from sign-off, against 0.35 ps on the unchanged database. The cause is the
  register that the port budgets count from, as ``runs/flow_correlation.rst`` explains, and the
  2.0 ps guard covers it.
* The planted databases were not given to sign-off's DRC, LVS, equivalence or IR-drop checks, and
  the own checks and the views were not run on them.
