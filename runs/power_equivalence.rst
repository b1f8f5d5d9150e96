Equivalence of release 1.5 with release 1.4
===========================================

Release 1.5 is release 1.4's RTL with 31 more clock gates (``eco/lp/rtl.patch``): a macro gate
and a capture gate in each of the eight SRAM wrappers, and 15 gates in front of idle register
groups of the table, the sequencer and the ingress (the specification, section "Power (release
1.5)"). The function must not change. This record covers the equivalence run of the design
review's finding DR-32 (the specification's subsection "Equivalence" lists the gates by kind of
enable).

How it was run
--------------

The reference is release 1.4's RTL, the ECO 2 copies of ``make eco-sources
DESIGN=anianiau_cfo_eco2``, read as a flat word-level reference. The candidate is a fresh
synthesis of release 1.5's RTL by the flow's own script. The patched copy that the target makes
is first compared with ``build/anianiau_cfo_lp/src/rtl`` and must equal it. The checker runs
from a reset of both domains held for 8 cycles, with ``scan_en`` held low, registers free (not
paired by name) and the SRAM macros as boxes compared at their 139 pins each. It reads every
ICG, release 1.4's 657 and release 1.5's 688, as the load enable of the flops that it clocks,
so a gate is taken for its register's load enable without rewriting the RTL. The gate-as-enable
rewrite of the plan's fallback was not needed. Only exit 0 passes. Exit 2 (no answer) fails
like exit 1.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - command
     - what it does
   * - ``make power-equivalence DESIGN=anianiau_cfo_lp``
     - the proof, with the four groups of new-enable gates opened
   * - ``make power-equivalence-gates DESIGN=anianiau_cfo_lp``
     - each new-enable group kept gated alone, the others opened
   * - ``make power-equivalence-fault DESIGN=anianiau_cfo_lp``
     - the proof on ``eco/lp/faults/settings_reset_missed.patch``, which must end not equivalent
   * - ``signoff run signoff/anianiau_cfo_lp.toml --only bench --out
       build/anianiau_cfo_lp/signoff/bench_equiv``
     - the locked testbench on release 1.5's RTL

The tools were synthesis 0.19.0 and the equivalence checker 0.14.0, as listed in
``tools/README.rst``, and the sources were those of commit a793bbc with ``eco/lp/rtl.patch``.
Each run was held to four cores by its CPU affinity (the synthesis script asks for eight
threads) and the checker ran 4 threads with a 900 s budget. The checker's verdict lines are in
``tools/verdicts.rst``.

"Opened" means that ``scripts/open_gates.tcl`` puts the flops or the macro behind a gate back on
the free clock, as in release 1.4, in a copy of release 1.5's RTL. The gate stays in the netlist
and drives nothing. The four groups are ``macro`` (``u_macro_gate``, the macro clock pin),
``copy`` (the pair copies' four ``always_ff`` blocks), ``pilot_next`` and ``user_ok`` (the
``user_ok_q`` block, which leaves ``u_ru_gate`` on the RU registers).

Results
-------

With the four new-enable groups opened, the checker proved release 1.5's netlist equivalent to
release 1.4's RTL at all 95 outputs and all 1,112 macro pins in every cycle after the reset
(exit 0, 58 s, 2.2 GB). So every gate whose enable is an existing load enable is proved, with
each gate read as that enable. Note that the candidate is not the flow's netlist of release
1.5. It differs from release 1.5's RTL in the four opened groups alone, and the CI equivalence
step proves the flow's own netlist against release 1.5's RTL (not run here).

.. list-table::
   :header-rows: 1
   :widths: 45 35 20

   * - gate
     - enable
     - covered by
   * - ``u_sram_*.u_capture_gate`` (8, P2)
     - ``read_pending``
     - proof
   * - ``u_table.u_ru_gate``, RU registers
     - ``rst || (shadow_write && ru_hit)``
     - proof
   * - ``u_table.u_count_gate``
     - ``rst || count_event``
     - proof
   * - ``u_table.u_decode_gate``
     - ``access_valid_q``
     - proof
   * - ``u_table.u_capture_gate``
     - ``capture``
     - proof
   * - ``u_table.u_response_gate``
     - ``execute_q``
     - proof
   * - ``u_table.u_settings_gate``
     - ``rst || write_access``
     - proof
   * - ``u_sequencer.u_word_gate``
     - ``pass_setup || stream_step``
     - proof
   * - ``u_sequencer.u_burst_gate``
     - ``rst || seq_final || burst_active_q``
     - proof
   * - ``u_sequencer.u_user_gate``
     - ``pass_setup || user_step``
     - proof
   * - ``u_ingress.u_window_gate``
     - ``rst || window_stop || window_beat``
     - proof

The burst gate's block was also rewritten (``burst_active_q`` moved to the ungated block and the
count's hold term changed), and the proof covers that too.

Each gate with a new enable was then kept alone, with the other three groups opened. None of
these runs proved, so all four are covered by the testbench alone:

.. list-table::
   :header-rows: 1
   :widths: 30 12 38 20

   * - gate kept
     - exit
     - what the checker found
     - covered by
   * - ``u_sram_*.u_macro_gate`` (8, P1)
     - 1
     - the clock pin of ``u_sram_a0_s1.u_macro`` differs in the second frame; its diagnosis,
       which is not certified, lists the eight macro clock pins and no other point (73 s)
     - testbench
   * - ``u_sequencer.g_pair[0..3].u_copy_gate``
     - 1
     - ``we_in`` of ``u_sram_a0_s1.u_macro`` differs in frame 4; the 36 copy flops hold between
       accesses where release 1.4 reloads them (77 s)
     - testbench
   * - ``u_sequencer.u_pilot_next_gate``
     - 2
     - no relation between the registers found at 690 s; the 32 ``pilot_next_q`` flops differ
     - testbench
   * - ``u_table.u_ru_gate``, ``user_ok_q``
     - 2
     - no relation between the registers found at 745 s; the 37 ``user_ok_q`` flops differ
     - testbench

The macro and copy results are real differences at the boxes' pins. The macro takes no edge in
an idle cycle (P1), and in such a cycle the copies feed a macro whose enable is low. Because the
macros are boxes, the checker cannot tell that a macro ignores those pins. The specification
gives the argument: the macro sees the same edges with ``ce_in`` high as in release 1.4, and its
read data is used only in the cycle after a read. The testbench's macro model writes only on an
edge with ``ce_in`` and ``we_in`` high, and makes its read data unknown after any edge that is
not a read, so a design that used the data at another time would show X there.

``pilot_next_q`` holds another value than in release 1.4 in most cycles, but it is read only on
the step off tone 31 of a pilot word, which comes right after its load on the step off tone 30.
``user_ok_q`` takes a new next-state function, yet after the reset it holds release 1.4's value
in every cycle, since its inputs change only with the RU gate open. Both arguments rest on
invariants of the reachable states (the active table is fixed during a pass, and the RU
registers equal the next values loaded at the last open edge), which the checker did not find
within its budget.

The locked testbench passed on release 1.5's RTL, 16 of 16 items, with a loop
turnaround of 23 cycles and an estimate latency of 12,352. Sign-off runs it on the synthesized
and final netlists later. Those runs are not part of this record.

Planted faults
--------------

``eco/lp/faults/settings_reset_missed.patch`` is the power patch with ``rst`` left out of the
table's settings gate, so ``shadow_count_q``, ``shadow_cfo_scale_q``, ``map_valid_q`` and
``cancel_off_q`` keep their power-up value through the reset. The proof found it not
equivalent (exit 1): ``axil_rdata[13]`` differs 38 frames after the reset, with the settings
gate as the suspect and 24 register inputs that differ (77 s). ``make power-equivalence-fault``
passed on it.

The first fault tried left ``window_stop`` out of the ingress window gate. The window then
never opens, which shows only after a table has been loaded and committed over AXI4-Lite. The
run ended with no answer (exit 2) at 704 s, with the window gate as its suspect. That fails the
proof, but it is not a refutation, so the fault was replaced by the settings fault.

The macro fault ``eco/lp/faults/gate_late.patch`` was not run through this check. In the proof
the macro gates are opened, so its late enable drives nothing, and the run that keeps the macro
gates already fails on the clean patch. The testbench is the check for it.

Run times
---------

.. list-table::
   :header-rows: 1
   :widths: 50 10 20 20

   * - run
     - exit
     - checker (s)
     - target (s)
   * - proof, four groups opened
     - 0
     - 58
     - 69
   * - ``macro`` kept
     - 1
     - 73
     -
   * - ``copy`` kept
     - 1
     - 77
     -
   * - ``pilot_next`` kept
     - 2
     - 690
     -
   * - ``user_ok`` kept
     - 2
     - 745
     -
   * - settings fault
     - 1
     - 77
     - 87
   * - window fault (replaced)
     - 2
     - 704
     -
   * - testbench on the RTL
     -
     -
     - 77

Reference and synthesis take about 10 s of each run. ``make power-equivalence-gates`` ran the
four kept-gate runs one after the other in 27 minutes.

What was not run
----------------

* Equivalence in shift mode (``scan_en`` high) and of the final netlist. The specification's
  shift-mode property of the macro gate (DR-33) is not covered here.
* Glitches on gated clocks (``control_rule`` is off, as in the CI job) and the gate cells'
  timing. The checker takes each ICG for an ideal enable.
* A run with a behavioural model of the macro in place of the boxes, which could decide P1 and
  the pair copies. Eight 256x128 arrays are 262,144 bits of state in each design.
* Longer budgets for ``pilot_next_q`` and ``user_ok_q``.
* The testbench on the gate-late fault, and on the synthesized and final netlists.
