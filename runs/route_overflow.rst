Global route overflow
=====================

The runs table and the pair-order record gave the overflow of every routed run as none. That came
from the congestion report file that the route and eco stages named on their global routes. The
router never wrote that file, and the missing file was read as zero overflow. No run had printed
the router's own figure, so none of those entries was a measurement.

Fix
---

Every global route of the flow now has the router print its final congestion table, takes the
total overflow from the table's last row and prints it in the stage log::

    global route overflow: 0

The stage stops with an error where that row is missing or its figure is not a whole number.
This covers both global routes of the route stage (after the tree, and after the repair on
global-route wires), the eco stage's incremental route and the route of the clock gate. The
incremental session prints its table when it closes, so that is where the eco stage reads it.
make shows the lines after the route and eco stages.

To see the check fail, we fed the reader the route log of the release 1.0 rebuild below three
times: with the last figure of the table's total row deleted, with that figure replaced by
``n/a``, and with the table's heading line removed. Each run stopped with exit status 1::

    global route: the router's total overflow '/' is not a number
    global route: the router's total overflow 'n/a' is not a number
    global route: no total overflow in the router's congestion table

The unchanged log gave ``global route overflow: 0``.

Rebuilds
--------

Both releases were rebuilt from an empty build folder with the flow of commit ``09eb0a9``, first
``make eco`` (2 min 16 s) and then ``make eco DESIGN=anianiau_cfo_l2`` (3 min 10 s), at the
flow's 8 threads. Printing the table changes no database. Every file below came out byte for
byte as released:

==========================  ==============  ==============
SHA-256, first 8 digits     release 1.0     release 1.1
==========================  ==============  ==============
synthesized netlist         ``7b375c23``    ``d2580c4a``
eco DEF                     ``ebe83d86``    ``30261664``
GDS                         ``8e64c09b``    ``31a902bf``
==========================  ==============  ==============

The router's figures on these rebuilds:

==============================================  ============  ============
total overflow after the global route           release 1.0   release 1.1
==============================================  ============  ============
route stage, after the tree                     0             0
route stage, after the repair                   0             0
eco stage, incremental route                    0             0
clock gate (``make clock-gate``)                not run       0
==============================================  ============  ============

The eco stage rerouted 228 nets for 108 added cells at one lane and 326 nets for 158 cells at
two. The clock gate of the derivative read 318.3 ps for its latest ``clk_core`` sink, the figure
of the release 1.1 build. Each full route starts with overflow on its first routes and clears it
in later rounds. On the first route after the tree that was 358 tracks on 357 gcell edges at one
lane and 1,566 tracks on 935 edges at two. The table gives the figure at the end of each route,
the one that the detailed router follows.

Not measured
------------

The logs of every earlier run hold no overflow figure, the pair-order trials and both release
runs included, so those entries now read not measured. The release rows of the runs table take
the figures above, since their databases are the ones rebuilt here. The clock gate of release
1.0 was not run.
