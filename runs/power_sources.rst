IR feed points from the floorplan
=================================

The static IR-drop check of sign-off feeds each rail at the points where the baseband's M8
straps cross our M7 straps (integration notes, Power). Until now those points were a hand copy of
the generator's output in the sign-off configuration, and a moved grid left them stale without
any warning. That happened once already: the first whole sign-off run failed ``ir`` because the
top row of points lay above the end of the straps.

The points now live in ``signoff/power_sources.toml``, which ``flow/power_sources.tcl`` writes
from the floorplan database (``make power-sources``) and whose first line names that generator.
The sign-off configuration includes it next to the locked limits file. The two ``[power]`` tables
add up, with the SRAM power from the limits and the sources from the new file. The generator now
writes one point a line, so a difference reads as a short diff, and it stops on a rail with no
M7 strap or no crossing.

``make check-power-sources`` regenerates the points into ``build/checks`` from the current
floorplan and compares them with the committed file. It fails on any difference, and also when
the floorplan database is missing, the layout tool stops or the output is empty. ``make ci`` runs
it right after the CI flow, which builds the floorplan.

Runs
----

All runs used the flow of commit 0c689ec, rebuilt in a build folder of its own from synthesis
to the routed, filled GDS, with the configuration and generator of commit 50cd570 and the check
of commit 3bd712f.

The regenerated file holds the same 154 points a rail as the hand copy it replaces (compared as
parsed TOML). On the committed file the check passes::

    $ make -s check-power-sources
    check-power-sources: signoff/power_sources.toml equals the floorplan's feed points (308 points)

On a copy with one VSS point moved by 0.1 um it fails::

    $ make -s check-power-sources POWER_SOURCES_REF=build/checks/faults/power_sources_moved.toml
    @@ -234,7 +234,7 @@
       ["M7", 68.960, 86.400],
       ["M7", 79.760, 86.400],
       ["M7", 90.560, 86.400],
    -  ["M7", 101.360, 86.500],
    +  ["M7", 101.360, 86.400],
       ["M7", 112.160, 86.400],
       ["M7", 122.960, 86.400],
       ["M7", 133.760, 86.400],
    check-power-sources: FAIL, build/checks/faults/power_sources_moved.toml differs from the floorplan's feed points (make power-sources rewrites it)
    make: *** [Makefile:110: check-power-sources] Error 1

With the floorplan database moved aside it fails as well::

    [ERROR ORD-0007] build/flow/floorplan/anianiau_cfo.odb does not exist.
    check-power-sources: FAIL, no feed points from the floorplan, see build/checks/power_sources.log

The configuration reader was tried on edited copies of the configuration. It refused a misspelt
key in the included file (``unknown setting power.sourcez``) and a second ``sources.VDD`` in the
main file (``power.sources.VDD is already set, to another value, by an included file``), so the
included points do reach ``power.sources``. ``signoff run --only lock,design`` passed ``design``
(``build/signoff/feed_try``). There is no locked copy on this machine, so ``lock`` had nothing to
compare.

A sign-off run of ``ir`` alone (``build/signoff/feed_ir``) read the points from the new file and
gave the same drop as the second whole sign-off run::

    PASS  ir           2 of 2 items passed, 643 s
            note: static, with ideal supplies: VDD at the 154 points of power.sources; VSS at the
            154 points of power.sources

====  =========  =========  ==============================================
rail  drop (%)   drop (mV)  worst point (um)
====  =========  =========  ==============================================
VDD   0.62       4.33       ``u_sram_a2_s1.u_macro_clkbuf`` (151.956, 109.89)
VSS   0.52       3.62       ``u_sram_a1_s1.u_macro_clkbuf`` (90.18, 108)
====  =========  =========  ==============================================

The limit is 2% a rail.

Limits of the check
-------------------

The check compares text, so a change in the generator's format or point order also fails it until
the file is regenerated. It reads the floorplan, not the routed design. The straps are made at
the floorplan and no later stage moves them, and sign-off's ``ir`` check still fails any point
that lies on no wire. The M8 pitch of 21.6 um is a constant of the generator, so a change of the
baseband's grid needs an edit there, which the check cannot see. ``make ci`` as a whole and a
whole sign-off run were not run for this change.
