Runs
====

Setup and hold at SS with ideal clocks (no clock tree yet), 5% OCV and 27 ps
of setup uncertainty. Overflow and DRC need global and detailed routing,
which have not been run. Area is the placed cell and SRAM area.

=========================  ================  ========  ========  ========  ========  =====  =============
run                        stage reached     WNS (ps)  TNS (ps)  hold (ps) overflow  DRC    area (um2)
=========================  ================  ========  ========  ========  ========  =====  =============
first placement, run 1     detailed place    -7.0      -7.0      not read  not run   not    22,272
                                                                                     run
first placement, run 2     detailed place    +1.8      0         +24.6     not run   not    22,243
                                                                                     run
own checks, one lane       route             not read  not read  not read  not read  not    not read
                                                                                     read
=========================  ================  ========  ========  ========  ========  =====  =============

Records: ``first_placement.rst``, ``own_checks.rst``.
