Flow timing against sign-off
============================

The hand-off session that writes the SS Liberty view read a worst setup slack of +6.4 ps on a
CORDIC stage-1 path of the routed design, while sign-off read +36.9 ps on the same database. An ECO
stage that times the design its own way would mend paths that sign-off does not fail, so we took
the 20 worst setup and the 20 worst hold endpoints of sign-off at SS and FF and timed them in the
layout tool, changing one thing at a time until the two agreed.

The database is the route stage of commit 0c689ec, rebuilt from that commit with the same DEF (the
flow repeats exactly at its eight threads) and kept unchanged by the eco stage. Sign-off's figures
come from ``signoff run signoff/anianiau_cfo.toml --only slack -j 4`` on it (``slack_route``, and
again ``slack_eco`` once the configuration named the eco stage). Its functional mode is the
reference, since that is where every worst endpoint lies. The flow's sessions load both corners,
read ``constraints/anianiau_cfo.sdc`` with the tree built and read each corner's SPEF with
``read_spef -corner``.

Where they part
---------------

We found three causes, each seen by comparing the same path in both timers.

#. **Inputs that carry one signal.** By default the layout tool times the inputs of a gate that
   carry the same signal as switching together. Sign-off's timer takes one input at a time. On
   the full adders of CORDIC stage 1 (``_11756``, ``_12731`` and ``_12829``, on the path from
   ``g_stage[0].vector[52]``) each carry-out arc read about 8 ps slower, 25 ps over the path. The
   same setting moved the FF hold of ``u_axil.w_data_q[14]`` by 3.2 ps. The timing of the routed
   stages now has the tool take one input at a time, through a hook in ``tools/layout_hooks.tcl``.
#. **Extraction.** With the same rules file (``rcx_patterns.rules``), the layout tool's extractor
   gave a median of 11.6% more total capacitance than OpenROAD's on the 19,787 nets above 0.5 fF,
   and 1.8% less resistance. That cost about 9 ps on every one of the 20 worst setup paths at SS.
   None of the layout tool's extraction options or older engine versions closed the gap (the best,
   an older engine, still read 6.9% more). The eco stage therefore extracts in OpenROAD
   (``flow/extract.tcl``), exactly as sign-off does, with the platform's via resistance set on each
   cut layer because the technology LEF has none. Its SPEF equalled sign-off's in every net's
   total capacitance and resistance.
#. **The register behind the port budgets.** The SDC names the register at the mean clock arrival
   as the reference of every port delay, and picks it when the SDC is read. Sign-off reads its SPEF
   first. The flow read the SDC first and picked a register 6.9 ps earlier (``g_user[13].work_timing[0]``
   at 299.5 ps against ``act_first[119]`` at 306.3 ps), so the ``est_ready`` paths read 6.9 ps
   better at SS and 4.5 ps better at FF. The eco stage now reads the SPEF, then the SDC, then the
   SPEF again.

Several other differences had no effect on this design. Setting the via resistance in the layout
tool before its own extraction changed no slack, so that extractor does not read it. Reading the
SPEF once for both corners or once for each, on-chip variation as the analysis type, recovery and
removal checks and gated-clock checks all left the 80 endpoints as they were. The net derate, the
SRAM derate and the propagated clocks come from the SDC in both timers. The design has no generated
clock, so two corners in one session agree with sign-off's one corner a session but for the port
budgets (see below).

Results
-------

Worst slack over all endpoints, in ps:

========================================================  =========  ========  ========  ========
set-up                                                    SS setup   SS hold   FF setup  FF hold
========================================================  =========  ========  ========  ========
A: layout tool's extraction and timer defaults            6.36       18.70     246.83    4.88
B: A with inputs timed one at a time                      27.63      18.70     246.83    8.72
C: B with sign-off's extraction                           36.91      19.17     247.14    8.34
eco stage: C with the SPEF read before the SDC            36.91      19.17     242.39    8.34
sign-off, functional mode                                 36.95      19.22     242.65    8.37
========================================================  =========  ========  ========  ========

The tables give each of sign-off's 20 worst endpoints (``$_DFF_P_`` and ``$_DFFE_PP_`` left off
the names), in ps. ``n/r`` marks an endpoint that the run did not list among its own worst. The
columns A, B and C are probe sessions on the same database. The eco column is the stage's own
``before.tsv``.

Setup at SS
~~~~~~~~~~~

===========================================  ========  =====  =====  =====  =====  ==============
endpoint                                     sign-off  A      B      C      eco    eco - sign-off
===========================================  ========  =====  =====  =====  =====  ==============
u_datapath.u_coeff.near_coef[6]/D            36.95     27.32  27.63  36.91  36.91  -0.04
u_datapath.u_cordic.g_stage[3].vector[37]/D  37.67     29.18  29.20  37.61  37.61  -0.06
u_datapath.g_lane[0].u_lane.pilot1_re[13]/D  39.10     29.02  29.02  39.10  39.10  -0.00
u_datapath.u_cordic.g_stage[1].vector[15]/D  39.20     6.36   31.78  39.24  39.24  +0.04
u_datapath.g_lane[0].u_lane.conj_re[14]/D    39.30     31.49  31.49  39.26  39.26  -0.04
u_datapath.u_cordic.g_stage[1].vector[34]/D  39.55     29.37  29.97  39.59  39.59  +0.04
u_datapath.g_lane[0].u_lane.pilot1_re[14]/D  39.68     29.48  29.48  39.67  39.67  -0.01
u_datapath.u_estimates.error_count[7]/D      39.82     n/r    n/r    46.68  39.57  -0.25
u_datapath.u_cordic.g_stage[1].vector[40]/D  40.04     32.50  32.85  40.09  40.09  +0.05
u_datapath.g_lane[0].u_lane.conj_im[12]/D    40.51     31.80  31.80  40.46  40.46  -0.05
u_datapath.g_lane[0].u_lane.pilot1_re[9]/D   40.78     31.72  31.75  40.76  40.76  -0.02
u_datapath.g_lane[0].u_lane.near_term[36]/D  41.21     29.95  29.96  41.10  41.10  -0.11
u_datapath.u_cordic.g_stage[6].vector[41]/D  41.66     33.79  34.58  41.63  41.63  -0.02
u_datapath.g_lane[0].u_lane.pilot2_im[12]/D  41.94     33.02  33.02  41.88  41.88  -0.06
u_datapath.g_lane[0].u_lane.pilot2_re[9]/D   42.21     34.17  34.22  42.16  42.16  -0.05
u_datapath.u_cordic.g_stage[1].vector[39]/D  42.41     31.92  32.55  42.46  42.46  +0.05
u_datapath.u_cordic.g_stage[1].vector[38]/D  42.48     34.53  34.88  42.53  42.53  +0.05
u_datapath.g_lane[0].u_lane.pilot1_re[8]/D   42.83     33.70  33.73  42.81  42.81  -0.02
u_datapath.g_lane[0].u_lane.conj_im[11]/D    42.84     33.20  33.20  42.80  42.80  -0.05
u_datapath.u_coeff.near_coef[13]/D           43.06     33.20  33.25  43.01  43.01  -0.05
===========================================  ========  =====  =====  =====  =====  ==============

Hold at SS
~~~~~~~~~~

====================================================  ========  =====  =====  =====  =====  ==============
endpoint                                              sign-off  A      B      C      eco    eco - sign-off
====================================================  ========  =====  =====  =====  =====  ==============
u_sram_a0_s1.read_data[10]/SI                         19.22     18.70  18.70  19.17  19.17  -0.05
u_ingress.g_slot[1].g_antenna[0].tone_q[30]/SI        21.43     21.19  21.19  21.45  21.45  +0.02
u_sram_a0_s1.read_data[21]/SI                         21.50     21.60  21.60  21.45  21.45  -0.05
u_table.g_byte[132].value_q[2]/SI                     22.03     21.65  21.65  22.03  22.03  +0.00
u_table.shadow_last_q[31][6]/SI                       22.46     23.18  23.18  22.45  22.45  -0.01
u_datapath.u_coeff.flag_user[3]/D                     22.50     25.57  25.57  22.50  22.50  +0.00
u_table.shadow_last_q[33][7]/SI                       23.11     24.12  24.12  23.11  23.11  +0.00
u_table.shadow_last_q[33][0]/SI                       23.14     23.86  23.86  23.14  23.14  +0.00
u_datapath.u_estimates.g_user[30].send_timing[5]/SI   23.35     23.85  23.85  23.33  23.33  -0.02
u_table.shadow_last_q[31][1]/SI                       23.36     25.08  25.08  23.36  23.36  -0.00
u_datapath.u_estimates.g_user[30].send_timing[10]/SI  23.56     23.91  23.91  23.54  23.54  -0.02
u_table.shadow_last_q[31][2]/SI                       23.61     24.45  24.45  23.61  23.61  +0.00
u_datapath.u_coeff.tag_tone[5][9]/SI                  23.76     24.95  24.95  23.79  23.79  +0.03
u_datapath.u_coeff.tag_back3[5][5]/SI                 23.92     24.35  24.35  23.94  23.94  +0.02
u_datapath.u_estimates.g_user[14].work_cfo[13]/SI     23.92     24.82  24.82  23.97  23.97  +0.05
u_table.g_byte[132].value_q[3]/SI                     24.04     23.90  23.90  24.04  24.04  +0.00
u_datapath.u_coeff.flag_last/D                        24.19     27.63  27.63  24.19  24.19  +0.00
u_datapath.u_coeff.tag_back1[6][7]/SI                 24.33     24.85  24.85  24.35  24.35  +0.02
u_datapath.u_coeff.tag_user[6][1]/SI                  24.44     24.62  24.62  24.47  24.47  +0.03
u_datapath.g_lane[0].u_lane.far[45]/SI                24.45     24.92  24.92  24.40  24.40  -0.05
====================================================  ========  =====  =====  =====  =====  ==============

Setup at FF
~~~~~~~~~~~

=======================================  ========  ======  ======  ======  ======  ==============
endpoint                                 sign-off  A       B       C       eco     eco - sign-off
=======================================  ========  ======  ======  ======  ======  ==============
u_datapath.u_estimates.error_count[7]/D  242.65    246.83  246.83  247.14  242.39  -0.26
u_datapath.u_estimates.error_count[6]/D  254.87    259.17  259.17  259.37  254.61  -0.26
u_datapath.u_estimates.error_count[5]/D  268.59    272.29  272.29  273.09  268.33  -0.26
u_datapath.u_estimates.burst_user[5]/D   272.01    277.03  277.19  276.53  271.78  -0.23
u_datapath.u_estimates.est_cfo[11]/D     273.12    276.79  276.79  277.54  272.78  -0.34
u_datapath.u_estimates.est_cfo[0]/D      273.67    277.35  277.35  278.09  273.34  -0.33
u_datapath.u_estimates.burst_user[2]/D   273.94    278.95  278.95  278.45  273.70  -0.24
u_datapath.u_estimates.est_cfo[2]/D      273.95    277.46  277.64  278.38  273.62  -0.33
u_datapath.u_estimates.burst_user[0]/D   273.97    278.98  278.98  278.48  273.73  -0.24
u_datapath.u_estimates.est_cfo[4]/D      274.50    278.15  278.15  278.92  274.17  -0.33
u_datapath.u_estimates.est_cfo[13]/D     274.86    278.58  278.58  279.28  274.52  -0.34
u_datapath.u_estimates.est_timing[6]/D   275.15    278.62  278.76  279.56  274.80  -0.35
u_datapath.u_estimates.est_cfo[15]/D     275.31    278.86  278.86  279.72  274.97  -0.34
u_datapath.u_estimates.est_cfo[1]/D      275.56    279.26  279.41  279.98  275.22  -0.34
u_datapath.u_estimates.est_cfo[6]/D      275.60    279.14  279.14  280.01  275.26  -0.34
u_datapath.u_estimates.est_cfo[5]/D      275.67    279.36  279.54  280.09  275.33  -0.34
u_datapath.u_estimates.est_cfo[12]/D     275.73    279.49  279.49  280.14  275.39  -0.34
u_datapath.u_estimates.burst_user[4]/D   275.80    280.87  280.87  280.32  275.56  -0.24
u_datapath.u_estimates.burst_user[3]/D   275.84    280.90  280.90  280.35  275.60  -0.24
u_datapath.u_estimates.burst_user[1]/D   275.86    280.97  280.97  280.37  275.62  -0.24
=======================================  ========  ======  ======  ======  ======  ==============

Hold at FF
~~~~~~~~~~

=======================================================  ========  =====  =====  ====  ====  ==============
endpoint                                                 sign-off  A      B      C     eco   eco - sign-off
=======================================================  ========  =====  =====  ====  ====  ==============
u_table.act_pilot[214]/SI                                8.36      8.94   8.94   8.34  8.34  -0.02
u_axil.w_data_q[14]/D                                    8.58      6.21   9.36   8.64  8.69  +0.11
u_table.act_last[300]/SI                                 8.61      8.80   8.80   8.63  8.63  +0.02
u_datapath.u_coeff.tag_tone[5][9]/SI                     8.64      8.97   8.97   8.64  8.64  +0.00
u_datapath.g_lane[0].u_lane.g_window[3].entry[6][39]/SI  8.69      9.35   9.35   8.70  8.70  +0.01
u_table.act_pilot[286]/SI                                8.78      9.05   9.05   8.80  8.80  +0.02
u_table.g_byte[49].value_q[6]/SI                         8.85      n/r    n/r    8.83  8.83  -0.02
u_datapath.g_lane[0].u_lane.g_window[3].entry[4][26]/SI  8.87      8.72   8.72   8.88  8.88  +0.01
u_datapath.g_lane[0].u_lane.g_window[3].entry[5][44]/SI  8.92      8.95   8.95   8.92  8.92  -0.00
u_table.act_last[302]/SI                                 8.95      9.28   9.28   8.97  8.97  +0.02
u_table.act_first[53]/SI                                 8.96      8.98   8.98   8.95  8.95  -0.01
u_table.act_last[307]/SI                                 8.99      9.78   9.78   9.01  9.01  +0.02
u_table.g_byte[71].value_q[7]/SI                         9.00      9.32   9.32   9.00  9.00  +0.00
u_datapath.u_estimates.g_user[20].cancel_cfo[3]/SI       9.11      9.36   9.36   9.11  9.11  +0.00
u_datapath.u_estimates.g_user[20].cancel_cfo[15]/SI      9.11      9.43   9.43   9.12  9.12  +0.01
u_datapath.u_estimates.g_user[19].work_cfo[12]/SI        9.11      10.08  10.08  9.10  9.10  -0.01
u_table.act_first[24]/SI                                 9.13      9.91   9.91   9.22  9.22  +0.09
u_axil.ar_address_q[7]/D                                 9.23      9.53   9.60   9.27  9.32  +0.09
u_datapath.u_coeff.near_coef[2]/SI                       9.24      n/r    n/r    9.25  9.25  +0.01
u_table.act_psign[33]/SI                                 9.27      9.23   9.23   9.29  9.29  +0.02
=======================================================  ========  =====  =====  ====  ====  ==============

What is left
------------

On all 80 endpoints the eco stage reads within 0.35 ps of sign-off (0.25 ps for setup at SS, 0.05
ps for hold at SS, 0.35 ps for setup at FF and 0.11 ps for hold at FF). Paths between registers
agree within 0.11 ps. The larger part of the rest is on paths from input ports, and its cause is
the session itself. With both corners loaded, the SDC's port budgets count from one register that
lies nearest the mean arrival at both corners, while sign-off times each corner alone and picks the
nearest register at that corner. That cannot be removed while the stage repairs both corners in one
session. It grew after the planted ECOs of ``runs/eco_stage.rst``, to 1.31 ps for setup at FF after
the hold repair and 0.99 ps after the setup repair, always on the ``est_ready`` paths, which have
over 240 ps of slack there. The eco stage therefore acts on any endpoint under 2.0 ps
(``eco_guard`` in ``flow/settings.tcl``), above the largest difference seen. Its hold repair still
aims at the 10 ps margin of the earlier stages.

Not done here: the hand-off views (``flow/views.tcl``) still time with the layout tool's
extraction and defaults, so the SS model's session reads +6.4 ps as before. The shift mode was not
compared endpoint by endpoint. Its worst setup (+149.8 ps) is far from any limit, and its hold
paths are the scan paths that the functional-mode hold tables already hold.
