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

Not checked
-----------

The 214 windows above. The SRAMs are black boxes with their LEF pins only, so nothing inside them
and no spacing to their layout was checked.
