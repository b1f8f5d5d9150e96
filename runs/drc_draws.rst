DRC draws on the final database
===============================

Sign-off runs the kit's DRC deck on 85 of the die's 425 windows, and ``--seed N`` draws another
85. On the final database (the eco stage that the flow of commit 0e85454 builds, the ``whole3``
run of ``closure_signoff.rst``) we ran the default draw, inside the whole run, and four further
draws, two at a time with three cores each::

    signoff run signoff/anianiau_cfo.toml --only drc --seed N -j 3 --out build/signoff/drc_final_seedN

=========  =======  ============  ===============  ==========================  =======
draw       windows  markers       markers in       rules with stock markers    time
                    judged        stock rules
=========  =======  ============  ===============  ==========================  =======
default    85       0             47,320           13                          1,301 s
seed 1     85       0             47,246           12                          1,215 s
seed 2     85       0             47,687           12                          1,220 s
seed 3     85       0             48,462           13                          1,652 s
seed 4     85       0             48,208           13                          1,577 s
=========  =======  ============  ===============  ==========================  =======

Every draw passed its three items (the GDS against the database, its cells, and the deck)::

    PASS  drc          3 of 3 items passed, 1215 s
            note: black boxes with no layout, taken as their LEF pins: fakeram_256x128
            note: the deck ran on 85 of the die's 425 windows; --seed draws others
            note: 47246 markers lie in 12 rules that stock blocks break too, and are not judged

The markers in stock rules are those that the kit's own cells and a stock block also give, which
sign-off does not judge.

One marker before
-----------------

The default draw of the first closure run (``whole1``) found one marker that no stock block has,
``V0.M1.AUX.3`` on the B pin of an OR2x2, where the router had joined two vias with an M1 wire over
a V0 of the cell. Since then signals are routed from M2 up (``closure_signoff.rst``). Before that
change, a seed-1 draw on the database of commit 0c689ec had also passed, so the marker was rare,
and no draw since has found it or any other rule outside the stock ones.

Four more draws on the release build
------------------------------------

After the release run we drew seeds 5 to 8 on the build of the release commit (``release_1_0.rst``),
whose database is the same byte for byte, two at a time with seven cores each::

    signoff run signoff/anianiau_cfo.toml --only drc --seed N -j 7 --out build/signoff/drc_seedN

=========  =======  ============  ===============  ==========================  =======
draw       windows  markers       markers in       rules with stock markers    time
                    judged        stock rules
=========  =======  ============  ===============  ==========================  =======
seed 5     85       0             47,070           13                          461 s
seed 6     85       0             46,923           13                          465 s
seed 7     85       0             46,247           13                          432 s
seed 8     85       0             46,593           13                          446 s
=========  =======  ============  ===============  ==========================  =======

All four passed their three items. No draw on this database has found a marker outside the stock
rules.

Windows never checked
---------------------

The windows are 9.75 by 9.56 um, a grid of 25 columns and 17 rows. ``scripts/drc_windows.py`` reads
the window GDS files of each draw, takes a window's extent from its front-end shapes (a window keeps
whole every cell that it touches) and gives it to the grid cell that it overlaps most. Given the
routed DEF, it also counts the windows that lie more than half over an SRAM::

    $PYTHON_EXE scripts/drc_windows.py --width 243.81 --height 162.54 --columns 25 --rows 17 \
      --def build/flow/eco/anianiau_cfo.def --macro fakeram_256x128 --macro-size 16.72 84.0 \
      DEFAULT SEED1 SEED2 SEED3 SEED4 SEED5 SEED6 SEED7 SEED8

    draw whole3: 85 windows on 85 grid cells, 85 new, 85 so far
    draw drc_final_seed1: 85 windows on 85 grid cells, 48 new, 133 so far
    draw drc_final_seed2: 85 windows on 84 grid cells, 25 new, 158 so far
    draw drc_final_seed3: 85 windows on 85 grid cells, 16 new, 174 so far
    draw drc_final_seed4: 85 windows on 84 grid cells, 10 new, 184 so far
    draw drc_seed5: 85 windows on 85 grid cells, 5 new, 189 so far
    draw drc_seed6: 85 windows on 85 grid cells, 8 new, 197 so far
    draw drc_seed7: 85 windows on 83 grid cells, 9 new, 206 so far
    draw drc_seed8: 85 windows on 85 grid cells, 5 new, 211 so far
    drc windows: 211 of 425 covered (49.6%), 214 never checked
    drc windows: 8 fakeram_256x128, 134 of the 214 never checked and 8 of the 211 checked lie more than half over them

(The folder names are shortened here.) The nine draws together checked 211 of the 425 windows, and
214 (50%) were never checked by the deck. The draws keep to the windows with standard cells. Of the
142 windows that lie more than half over an SRAM, the draws took 8, and 134 of the never-checked
windows are of that kind. An SRAM is a black box with only its LEF pins, so such a window holds
little more than the SRAM's pins and the edge of a channel. That leaves 80 never-checked windows
mostly over standard cells, in the channels and at the pair backs of the SRAM row and in the logic
below it. Each new draw adds fewer windows (48, 25, 16, 10, 5, 8, 9, 5), so more draws would close
little of the gap. In three draws two windows fell on one grid cell, so the count may be low by a
few.

Draws from seed 9 on
--------------------

To reach the windows left over, we drew seeds 9 onward on the same release build, two at a time
with two cores each, and counted the windows after each pair::

    signoff run signoff/anianiau_cfo.toml --only drc --seed N -j 2 --out build/signoff/drc_seedN

Before drawing, the eco DEF's SHA-256 was checked against the release record (``ebe83d86554beb0e``)
and the GDS's against the hand-off notes (``8e64c09bd6d52074``). Both matched.

=========  =======  ============  ===============  ==========================  =======  ============
draw       windows  markers       markers in       rules with stock markers    time     new windows
                    judged        stock rules
=========  =======  ============  ===============  ==========================  =======  ============
seed 9     85       0             47,577           12                          1,399 s  2
seed 10    85       0             46,952           14                          1,405 s  1
seed 11    85       0             46,509           14                          1,370 s  3
seed 12    85       0             45,188           12                          1,305 s  7
seed 13    85       0             49,330           12                          1,458 s  1
seed 14    85       0             47,210           12                          1,414 s  1
seed 15    85       0             46,853           12                          1,257 s  3
seed 16    85       0             46,548           12                          1,250 s  1
seed 17    85       0             45,560           12                          1,288 s  1
seed 18    85       0             44,760           14                          1,229 s  2
seed 19    85       0             45,743           14                          1,194 s  2
seed 20    85       0             46,204           12                          1,219 s  4
seed 21    85       0             45,899           14                          1,206 s  3
seed 22    85       0             48,606           14                          1,286 s  2
seed 23    85       0             46,892           12                          1,411 s  0
seed 24    85       0             46,805           13                          1,358 s  1
seed 25    85       0             47,295           12                          1,630 s  1
seed 26    85       0             48,479           14                          1,656 s  0
=========  =======  ============  ===============  ==========================  =======  ============

Every draw passed its three items, and none found a marker outside the stock rules. The number of
rules with stock markers moves between 12 and 14 with the windows drawn. Each draw took 1,194 to 1,656 s at two cores.

``scripts/drc_windows.py`` now also counts, from the routed DEF, the logic cells (every cell but
fill, tap and SRAM) whose origin lies in each window, and ``--list`` prints every window never
checked with its SRAM share and its logic and fill cells. Fill and tap cells fill every row, so
nearly every window outside the SRAMs holds some standard cells. Only a count of logic cells tells
the windows apart that the draws take, which is why we added it. Over all draws so far::

    draw whole3: 85 windows on 85 grid cells, 85 new, 85 so far
    draw drc_final_seed1: 85 windows on 85 grid cells, 48 new, 133 so far
    draw drc_final_seed2: 85 windows on 84 grid cells, 25 new, 158 so far
    draw drc_final_seed3: 85 windows on 85 grid cells, 16 new, 174 so far
    draw drc_final_seed4: 85 windows on 84 grid cells, 10 new, 184 so far
    draw drc_seed5: 85 windows on 85 grid cells, 5 new, 189 so far
    draw drc_seed6: 85 windows on 85 grid cells, 8 new, 197 so far
    draw drc_seed7: 85 windows on 83 grid cells, 9 new, 206 so far
    draw drc_seed8: 85 windows on 85 grid cells, 5 new, 211 so far
    draw drc_seed9: 85 windows on 84 grid cells, 2 new, 213 so far
    draw drc_seed10: 85 windows on 85 grid cells, 1 new, 214 so far
    draw drc_seed11: 85 windows on 85 grid cells, 3 new, 217 so far
    draw drc_seed12: 85 windows on 85 grid cells, 7 new, 224 so far
    draw drc_seed13: 85 windows on 83 grid cells, 1 new, 225 so far
    draw drc_seed14: 85 windows on 83 grid cells, 1 new, 226 so far
    draw drc_seed15: 85 windows on 85 grid cells, 3 new, 229 so far
    draw drc_seed16: 85 windows on 83 grid cells, 1 new, 230 so far
    draw drc_seed17: 85 windows on 85 grid cells, 1 new, 231 so far
    draw drc_seed18: 85 windows on 83 grid cells, 2 new, 233 so far
    draw drc_seed19: 85 windows on 83 grid cells, 2 new, 235 so far
    draw drc_seed20: 85 windows on 84 grid cells, 4 new, 239 so far
    draw drc_seed21: 85 windows on 84 grid cells, 3 new, 242 so far
    draw drc_seed22: 85 windows on 85 grid cells, 2 new, 244 so far
    draw drc_seed23: 85 windows on 85 grid cells, 0 new, 244 so far
    draw drc_seed24: 85 windows on 85 grid cells, 1 new, 245 so far
    draw drc_seed25: 85 windows on 83 grid cells, 1 new, 246 so far
    draw drc_seed26: 85 windows on 85 grid cells, 0 new, 246 so far
    drc windows: 246 of 425 covered (57.9%), 179 never checked
    drc windows: 8 fakeram_256x128, 120 of the 179 never checked and 22 of the 246 checked lie more than half over them
    drc windows: 18 of the 179 never checked hold logic cells, 235 of the 246 checked

The draws keep to windows with logic in them. Of the 246 windows checked, 235 hold logic cells by
this count, and of the 179 never checked only 18. The other 11 checked windows may take logic
cells that cross their edges, since a window keeps whole every cell that it touches and the count
goes by a cell's origin. After the first four draws each draw added 0 to 7 windows.

Windows still unchecked
-----------------------

After seed 26, 179 windows were never checked. The 80 windows that the count above gave as mostly
over standard cells include many with fill and taps alone. 161 of the 179 hold no logic cell:

* 110 lie more than half over an SRAM, and 20 more partly over one, with fill and taps at the
  SRAM's sides,
* 27 are the blocked strips between the backs of the pairs (columns 6, 12 and 18, rows 8 to 16),
  which hold fill and taps only,
* 4 lie in column 0 (x 0 to 9.8 um) and column 14, whose rows hold fill and taps only.

The 18 that hold logic cells are:

======  ===  ============  ========  ===========  ===============
column  row  x, y (um)     SRAM (%)  logic cells  fill, tap cells
======  ===  ============  ========  ===========  ===============
0       0    0.0, 0.0      0         3            1,956
1       1    9.8, 9.6      0         4            3,124
3       7    29.3, 66.9    0         29           2,986
6       3    58.5, 28.7    0         34           3,047
8       8    78.0, 76.5    71        60           104
8       9    78.0, 86.1    71        61           123
8       11   78.0, 105.2   71        32           212
8       16   78.0, 153.0   55        25           137
15      0    146.3, 0.0    0         4            2,522
16      0    156.0, 0.0    0         1            2,545
16      8    156.0, 76.5   71        28           127
16      9    156.0, 86.1   71        27           126
16      12   156.0, 114.7  71        67           53
16      13   156.0, 124.3  71        69           41
16      16   156.0, 153.0  55        33           76
22      9    214.6, 86.1   57        46           439
24      0    234.1, 0.0    0         7            1,938
24      2    234.1, 19.1   0         18           2,455
======  ===  ============  ========  ===========  ===============

Nine of them lie in columns 8 and 16, where an SRAM covers 55 to 71% of the window and the rest
holds 25 to 69 logic cells at the SRAM's side. Six lie at the south edge (row 0 and two windows
near it) with 1 to 18 logic cells. Two (3/7 and 6/3) hold 29 and 34 logic cells in the logic below
the SRAM row, and one (22/9) holds 46 beside an SRAM of pair 3.

The stop rule for these draws was every window with standard cells checked, or seeds 9 to 32,
whichever came first. After seed 26 neither was reached, and seeds 27 to 32 follow below. With 0
to 7 new windows a draw, and most of them in the windows above, the
remaining 18 logic windows would take many more draws, and the 161 fill-only windows are not
drawn at all.

Seeds 27 to 32
--------------

We then drew seeds 27 to 29 and then 30 to 32, three at a time with two cores each, on the same
build, beside the derivative's runs, so each took 40 to 56 minutes:

=========  =======  ============  ===============  ==========================  =======  ============
draw       windows  markers       markers in       rules with stock markers    time     new windows
                    judged        stock rules
=========  =======  ============  ===============  ==========================  =======  ============
seed 27    85       0             45,487           14                          3,176 s  0
seed 28    85       0             47,700           13                          3,238 s  0
seed 29    85       0             49,216           12                          3,342 s  0
seed 30    85       0             46,721           14                          2,449 s  0
seed 31    85       0             48,424           13                          2,445 s  0
seed 32    85       0             45,715           13                          2,394 s  0
=========  =======  ============  ===============  ==========================  =======  ============

All six passed their three items with no marker outside the stock rules, and none added a
window. That ends the 24 draws of the stop rule (seeds 9 to 32): after 32 draws beyond the
default, 246 of 425 windows are covered and the same 179 are never checked, 18 of them with logic
cells (the table above).

Not checked
-----------

The 179 windows above. The SRAMs are black boxes with their LEF pins only, so nothing inside them
and no spacing to their layout was checked.

The two-lane derivative
-----------------------

The derivative's die has 442 windows, a grid of 26 columns and 17 rows of 9.66 by 9.85 um, and a
draw takes 89 of them. On its release 1.1 database (GDS ``31a902bf...``, the same byte for byte
in the working build and in the fresh clone of the release run) we ran draws from seed 1 on, each
with its own ``--out``, four to eight side by side with two cores each, beside the release runs::

    signoff run signoff/anianiau_cfo_l2.toml --only drc --seed N -j 2 --out build/signoff/l2_drc_seedN

Every window outside the SRAMs' black boxes and the blocked strips holds fill and taps, so the
stop at full coverage of the windows with standard cells was not reached, and the draws ended
after 24. The default draw is the one of the whole sign-off with ``--record`` on the same
database.

=========  =======  ============  ===============  ==========================  =======  ============  ==========
draw       windows  markers       markers in       rules with stock markers    time     new windows   covered
                    judged        stock rules
=========  =======  ============  ===============  ==========================  =======  ============  ==========
default    89       0             53,189           13                          1,084 s  89            89
seed 1     89       0             54,312           13                          2,090 s  51            140
seed 2     89       0             51,622           12                          2,064 s  29            169
seed 3     89       0             51,598           12                          2,020 s  22            191
seed 4     89       0             53,965           11                          2,122 s  14            205
seed 5     89       0             53,612           13                          2,389 s  11            216
seed 6     89       0             51,743           13                          2,326 s  6             222
seed 7     89       0             52,649           13                          2,457 s  4             226
seed 8     89       0             51,469           12                          2,467 s  5             231
seed 9     89       0             53,626           13                          2,464 s  1             232
seed 10    89       0             52,119           13                          2,415 s  2             234
seed 11    89       0             53,725           13                          2,332 s  1             235
seed 12    89       0             53,490           13                          2,276 s  3             238
seed 13    89       0             53,427           13                          2,384 s  2             240
seed 14    89       0             53,057           12                          2,000 s  3             243
seed 15    89       0             54,838           13                          2,092 s  1             244
seed 16    89       0             52,755           12                          2,048 s  2             246
seed 17    89       0             48,688           12                          1,924 s  5             251
seed 18    89       0             49,217           11                          1,947 s  3             254
seed 19    89       0             53,194           13                          2,079 s  0             254
seed 20    89       0             52,716           12                          1,942 s  1             255
seed 21    89       0             50,450           13                          1,879 s  2             257
seed 22    89       0             55,282           13                          1,950 s  1             258
seed 23    89       0             53,306           13                          1,867 s  1             259
seed 24    89       0             52,105           13                          1,867 s  2             261
=========  =======  ============  ===============  ==========================  =======  ============  ==========

Every draw passed its three items (the GDS against the database, its cells, and the deck), and none
found a marker outside the stock rules. A draw took 1,867 to 2,467 s at two cores on the loaded
machine. The window count of ``scripts/drc_windows.py`` over all 25 draws::

    $PYTHON_EXE scripts/drc_windows.py --width 251.10 --height 167.40 --columns 26 --rows 17 \
      --def build/anianiau_cfo_l2/flow/eco/anianiau_cfo_l2.def --macro fakeram_256x128 --macro-size 16.72 84.0 \
      --list anianiau_cfo_l2 l2_drc_seed1 ... l2_drc_seed24

    drc windows: 261 of 442 covered (59.0%), 181 never checked
    drc windows: 8 fakeram_256x128, 114 of the 181 never checked and 10 of the 261 checked lie more than half over them
    drc windows: 15 of the 181 never checked hold logic cells, 251 of the 261 checked

Of the 181 windows never checked, 166 hold no logic cell:

* 106 lie more than half over an SRAM, and 38 partly over one, with fill and taps at the SRAM's
  sides or nothing,
* 16 lie wholly in the blocked strips between the backs of the pairs (columns 6 and 19, rows 9 to
  16) and hold no cell at all,
* 6 lie at the west edge below the row (column 0, rows 1 and 3 to 6, and column 1, row 1) and hold
  fill and taps only.

The 15 that hold logic cells are:

======  ===  ============  ========  ===========  ===============
column  row  x, y (um)     SRAM (%)  logic cells  fill, tap cells
======  ===  ============  ========  ===========  ===============
0       0    0.0, 0.0      0         3            1,997
1       3    9.7, 29.5     0         69           2,665
2       0    19.3, 0.0     0         2            2,606
2       1    19.3, 9.8     0         97           2,552
2       13   19.3, 128.0   69        4            318
2       16   19.3, 157.6   54        39           143
5       8    48.3, 78.8    66        5            73
6       8    57.9, 78.8    0         2            86
19      8    183.5, 78.8   0         9            50
20      8    193.2, 78.8   66        21           9
21      8    202.8, 78.8   64        2            71
23      12   222.1, 118.2  70        51           133
23      13   222.1, 128.0  70        66           67
23      16   222.1, 157.6  54        32           99
25      6    241.4, 59.1   0         54           2,425
======  ===  ============  ========  ===========  ===============

They are windows at the southwest corner (the clock and reset buffers), in the channels and at the
foot of the SRAM row, where a window is mostly SRAM and holds a few dozen cells at the channel's
edge, and one at the east edge beside the pins (column 25, row 6). The draws take windows with
logic first, so each draw after the fourth added 0 to 11 windows, and the last six added 0 to 3.
