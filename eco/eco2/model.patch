--- a/model/cfo_model.py
+++ b/model/cfo_model.py
@@ -145,6 +145,7 @@
     def __init__(self):
         self.tone_map = [0] * TONES
         self.map_valid = False
+        self.cancel_off = False
         self.shadow = UserTable()
         self.active = None
         self.commit_refused = False
@@ -154,6 +155,7 @@
         address &= 0xFFC
         if address == REG_CTRL:
             self.map_valid = bool(data & 1)
+            self.cancel_off = bool(data & 2)
         elif address == REG_SHADOW_USERS:
             self.shadow.count = data & 0x3F
         elif address == REG_SHADOW_CFO_SCALE:
@@ -364,11 +366,14 @@
     return PassResult(cfo, timing, conj_sum, pilot_sum, saturated)
 
 
-def estimate(samples, tone_map, table, lanes, reach=NEIGHBOUR_REACH, groups=None):
+def estimate(samples, tone_map, table, lanes, reach=NEIGHBOUR_REACH, groups=None,
+             cancel_off=(False, False)):
     """Run the three passes on the captured samples and return the result of every pass.
 
     A smaller reach shows what a case gains from its farthest neighbour tones, and groups other
     than those of the specification show which accumulation orders a case tells apart.
+    cancel_off gives CANCEL_OFF as the swaps after passes 1 and 2 take it. A swap that takes it
+    set clears the canceller set instead of loading it.
     """
     if lanes not in (1, 2, 4):
         raise ValueError(f"LANES must be 1, 2 or 4, not {lanes}")
@@ -380,13 +385,30 @@
 
     results = []
     eps = [0] * table.count
-    for _ in range(PASSES):
+    for n in range(PASSES):
         result = run_pass(rounded, tone_map, table, groups, eps, tones, users, taps)
         results.append(result)
-        eps = result.cfo
+        eps = [0] * table.count if n < len(cancel_off) and cancel_off[n] else result.cfo
     return results
 
 
+def bits_at_swaps(before, ctrl_write=None):
+    """CANCEL_OFF as the swaps after passes 1 and 2 take it.
+
+    ctrl_write is a CTRL write during the passes, (value, swap, offset): its execute cycle lies
+    offset cycles after the cycle of swap 1 or 2, less than a pass away. A swap takes the written
+    value when the execute cycle ends before the swap's cycle, so offset -1 is seen by that swap
+    and offset 0 only by the swaps after it.
+    """
+    if ctrl_write is None:
+        return (before, before)
+    value, swap, offset = ctrl_write
+    if swap not in (1, 2):
+        raise ValueError(f"a CTRL write is placed against swap 1 or 2, not {swap}")
+    seen = [n > swap or (n == swap and offset < 0) for n in (1, 2)]
+    return tuple(value if taken else before for taken in seen)
+
+
 # Case files
 
 CASE_WORDS = 4096
@@ -397,6 +419,26 @@
 FLAG_PPDU_FAILS = 1
 FLAG_COMMIT_REFUSED = 2
 
+# A CTRL write during the passes, in header bits [63:48]: bit 48 marks it, bit 49 is its
+# CANCEL_OFF, [51:50] the swap that it is placed against and [63:56] its signed offset in cycles.
+# The write sets MAP_VALID as well.
+CTRL_WRITE_SHIFT = 48
+
+
+def pack_ctrl_write(ctrl_write):
+    if ctrl_write is None:
+        return 0
+    value, swap, offset = ctrl_write
+    if not -128 <= offset <= 127:
+        raise ValueError(f"offset {offset} does not fit the header")
+    return 1 | (int(value) << 1) | (swap << 2) | ((offset & 0xFF) << 8)
+
+
+def unpack_ctrl_write(field):
+    if not field & 1:
+        return None
+    return (bool(field >> 1 & 1), field >> 2 & 3, to_signed(field >> 8, 8))
+
 
 @dataclass
 class CaseFile:
@@ -405,12 +447,14 @@
     beats: list
     flags: int = 0
     results: list = field(default_factory=list)
+    ctrl_write: tuple = None
 
     def words(self):
         if len(self.writes) > MAX_WRITES:
             raise ValueError(f"{len(self.writes)} configuration writes, at most {MAX_WRITES}")
         words = [0] * CASE_WORDS
         words[0] = len(self.results) | (self.lanes << 8) | (len(self.writes) << 16) | (self.flags << 32)
+        words[0] |= pack_ctrl_write(self.ctrl_write) << CTRL_WRITE_SHIFT
         for n, (address, data) in enumerate(self.writes):
             words[WRITES_BASE + n] = (address << 32) | data
         for b, beat in enumerate(self.beats):
@@ -432,12 +476,13 @@
         lanes = (header >> 8) & 7
         write_count = (header >> 16) & 0xFFFF
         flags = (header >> 32) & 0xFFFF
+        ctrl_write = unpack_ctrl_write((header >> CTRL_WRITE_SHIFT) & 0xFFFF)
         writes = [((w >> 32) & 0xFFF, w & 0xFFFFFFFF)
                   for w in words[WRITES_BASE:WRITES_BASE + write_count]]
         beats = words[BEATS_BASE:BEATS_BASE + BEATS]
         results = [(to_signed(w, CFO_BITS), to_signed(w >> 16, TIMING_BITS))
                    for w in words[RESULTS_BASE:RESULTS_BASE + count]]
-        return cls(lanes, writes, beats, flags, results)
+        return cls(lanes, writes, beats, flags, results, ctrl_write)
 
 
 @dataclass
@@ -467,8 +512,9 @@
     return min(count + 1, COUNT_LIMIT)
 
 
-def run_case(writes, beats, lanes, configuration=None):
-    """Apply the writes, commit, and run one PPDU; a fresh configuration stands for a core after reset."""
+def run_case(writes, beats, lanes, configuration=None, ctrl_write=None):
+    """Apply the writes, commit, and run one PPDU; a fresh configuration stands for a core after reset.
+    ctrl_write is a CTRL write during the passes, as bits_at_swaps takes it."""
     configuration = configuration or Configuration()
     for address, data in writes:
         if not configuration.write(address, data):
@@ -480,7 +526,11 @@
         return Outcome(not reasons, reasons, [], flags | FLAG_PPDU_FAILS, [])
 
     table = configuration.active
-    passes = estimate(unpack_beats(beats), configuration.tone_map, table, lanes)
+    bits = bits_at_swaps(configuration.cancel_off, ctrl_write)
+    passes = estimate(unpack_beats(beats), configuration.tone_map, table, lanes, cancel_off=bits)
+    if ctrl_write is not None:
+        configuration.map_valid = True
+        configuration.cancel_off = ctrl_write[0]
     results = list(zip(passes[-1].cfo, passes[-1].timing))
     return Outcome(not reasons, reasons, passes, flags, results)
 
@@ -499,7 +549,7 @@
     for path in paths:
         with open(path) as handle:
             case = CaseFile.parse(handle.read())
-        outcome = run_case(case.writes, case.beats, case.lanes)
+        outcome = run_case(case.writes, case.beats, case.lanes, ctrl_write=case.ctrl_write)
         state = "refused" if outcome.reasons else "accepted"
         good = outcome.flags == case.flags and outcome.results == case.results
         failures += not good
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -1,5 +1,5 @@
 #!/usr/bin/env python3
-"""Generate the testbench cases in tests/cases/, and those of ECO 1, from the reference model."""
+"""Generate the testbench cases in tests/cases/, and those of ECOs 1 and 2, from the model."""
 
 import argparse
 import os
@@ -535,7 +535,7 @@
         table.first[8] = table.last[7]
 
 
-def build(case, lanes):
+def build(case, lanes, cancel_off=False, ctrl_write=None):
     rng = np.random.default_rng(case.seed)
     tone_map = tone_map_for(case.rus, [(case.rus[u], kept, offset)
                                        for u, kept, offset in case.sparse])
@@ -555,11 +555,11 @@
         address, data = writes[k // 16]
         writes[k // 16] = (address, data | (0b10 << (2 * (k % 16))))
     if case.refusal != "map":
-        writes.append((model.REG_CTRL, 1))
+        writes.append((model.REG_CTRL, 3 if cancel_off else 1))
     writes += model.shadow_writes(table, entries)
 
-    outcome = model.run_case(writes, beats, lanes)
-    case_file = model.CaseFile(lanes, writes, beats, outcome.flags, outcome.results)
+    outcome = model.run_case(writes, beats, lanes, ctrl_write=ctrl_write)
+    case_file = model.CaseFile(lanes, writes, beats, outcome.flags, outcome.results, ctrl_write)
     return case_file, outcome, truth
 
 
@@ -987,6 +987,152 @@
             "after": group(515, 0)}
 
 
+# ECO 2 set
+# ru26_all is the base, since four of its users differ between passes 2 and 3, so that a clear
+# taken at the swap after pass 1 or at the next one gives other results.
+ECO2_VARIANTS = [
+    ("cancel_before", "CANCEL_OFF set with MAP_VALID before the PPDU", True, None),
+    ("set_pass1", "set during pass 1, well before the swap", False, (True, 1, -100)),
+    ("clear_swap1_m2", "cleared, executed two cycles before swap 1", True, (False, 1, -2)),
+    ("clear_swap1_m1", "cleared, executed in the cycle before swap 1", True, (False, 1, -1)),
+    ("clear_swap1_0", "cleared, executed in the cycle of swap 1", True, (False, 1, 0)),
+    ("clear_swap1_p1", "cleared, executed in the cycle after swap 1", True, (False, 1, 1)),
+    ("set_swap2_m2", "set, executed two cycles before swap 2", False, (True, 2, -2)),
+    ("set_swap2_m1", "set, executed in the cycle before swap 2", False, (True, 2, -1)),
+    ("set_swap2_0", "set, executed in the cycle of swap 2", False, (True, 2, 0)),
+    ("set_swap2_p1", "set, executed in the cycle after swap 2", False, (True, 2, 1)),
+    ("clear_pass2", "cleared during pass 2, well before swap 2", True, (False, 2, -100)),
+]
+
+ECO2_README = """\
+.. Generated by model/gen_cases.py --eco2 of ECO 2's patched sources, from the reference model;
+   do not edit.
+
+ECO 2 test cases
+================
+
+Every case of this folder is case ``ru26_all`` of ``tests/cases`` (same writes and beats) with
+``CANCEL_OFF`` set before the PPDU, or changed by a ``CTRL`` write during its passes, and the
+results that the reference model expects at one lane. The header's bits [63:48] carry that write:
+bit 48 marks it, bit 49 is the ``CANCEL_OFF`` that it writes (with ``MAP_VALID`` set), bits
+[51:50] name the swap (1 after pass 1, 2 after pass 2) and bits [63:56] give the signed offset of
+its execute cycle from the swap's cycle. A swap takes the written value when that offset is -1 or
+less. The offsets -2 and 0 and the offsets -1 and 1 fall on the two phases of the swap, which the
+bench sets by moving the PPDU's last beat. ``index.hex`` lists the cases as in ``tests/cases``.
+The set is regenerated from the project's root with ``make eco-sources DESIGN=anianiau_cfo_eco2``
+and then ``python3 build/anianiau_cfo_eco2/src/model/gen_cases.py --eco2 FOLDER``.
+
+The last column names the pass of ``ru26_all`` without the bit whose estimates each case sends
+(pass 2 is that of release 1.3, not sent by it).
+
+====  ================  ======  ======  ======  =========================================
+case  name              before  swap 1  swap 2  sends, exercises
+====  ================  ======  ======  ======  =========================================
+{rows}
+====  ================  ======  ======  ======  =========================================
+"""
+
+
+def eco2_set(folder, lanes, folders):
+    """Case files of ECO2_VARIANTS, numbered after the cases of folders."""
+    numbers = []
+    for cases_folder in folders:
+        with open(os.path.join(cases_folder, "index.hex")) as handle:
+            numbers += [int(word, 16) for word in handle.read().split()[1:]]
+    base = next(case for case in case_list() if case.name == "ru26_all")
+    plain = build(base, lanes)[1]
+    passes = list(enumerate(plain.passes, 1))
+    names = {tuple(p.cfo + p.timing): f"pass {n}" for n, p in reversed(passes)}
+    first = max(numbers) + 1
+    rows = []
+    os.makedirs(folder, exist_ok=True)
+    for n, (name, purpose, before, ctrl_write) in enumerate(ECO2_VARIANTS, first):
+        case_file, outcome, _ = build(base, lanes, before, ctrl_write)
+        bits = model.bits_at_swaps(before, ctrl_write)
+        sent = names[tuple(outcome.passes[-1].cfo + outcome.passes[-1].timing)]
+        rows.append(f"{n:02d}    {name:<16}  {int(before):>6}  {int(bits[0]):>6}  "
+                    f"{int(bits[1]):>6}  {sent}, {purpose}")
+        with open(os.path.join(folder, f"case_{n:02d}.hex"), "w") as handle:
+            handle.write(case_file.text())
+    new = list(range(first, first + len(ECO2_VARIANTS)))
+    with open(os.path.join(folder, "index.hex"), "w") as handle:
+        handle.write(f"{len(new):02x}\n" + "".join(f"{n:02x}\n" for n in new))
+    with open(os.path.join(folder, "README.rst"), "w") as handle:
+        rows = [textwrap.fill(row, 99, subsequent_indent=" " * 48) for row in rows]
+        handle.write(ECO2_README.format(rows="\n".join(rows)))
+
+
+# Cost of CANCEL_OFF
+
+COST_REACHES = (LEAKAGE_REACH, model.TONES - 1)
+
+COST_HEADER = """\
+.. Generated by model/gen_cases.py --cost of ECO 2's patched sources, from the reference model;
+   do not edit.
+
+Cost of CANCEL_OFF
+==================
+
+RMS error of the CFO that the port sends, against the CFO put into the signal, with the
+cancellation (pass 3, as in release 1.3) and with ``CANCEL_OFF`` set before the PPDU (pass 1), for
+the cases of ``tests/cases`` that carry a real signal and no interferer. The model runs each case's
+signal and seed with each user leaking into {reaches} tones on either side of its RU (the reach).
+CFO errors are in Q1.15 LSB of the tone spacing. The timing (in eighths of a sample) comes out the
+same with the bit set or clear in every case (the generator checks it), since the cancellation
+corrects only the two tones at each RU edge and no pilot lies there. The table is regenerated from
+the project's root with ``make eco-sources DESIGN=anianiau_cfo_eco2`` and then ``python3
+build/anianiau_cfo_eco2/src/model/gen_cases.py --cost FILE``.
+"""
+
+
+def rms(values):
+    return float(np.sqrt(np.mean(np.square(values)))) if values else 0.0
+
+
+def cost_rows(cases, lanes):
+    """RMS CFO error of the sent estimates with and without the cancellation, and the timing
+    error, which the cancellation leaves as it is."""
+    rows = []
+    for case in cases:
+        _, plain, truth = build(case, lanes)
+        off = build(case, lanes, cancel_off=True)[1]
+        assert off.results == list(zip(plain.passes[0].cfo, plain.passes[0].timing))
+        assert plain.passes[0].timing == plain.passes[-1].timing
+        live = [u for u in range(len(case.rus)) if u not in [entry[0] for entry in case.sparse]]
+        timed = [u for u in live if plain.passes[-1].pilot_sum[u] != [0, 0]]
+        rows.append((rms([plain.results[u][0] - truth.cfo[u] for u in live]),
+                     rms([off.results[u][0] - truth.cfo[u] for u in live]),
+                     rms([plain.results[u][1] - truth.timing[u] for u in timed])))
+    return rows
+
+
+def cost_table(lanes):
+    global LEAKAGE_REACH
+    saved = LEAKAGE_REACH
+    cases = [case for case in case_list() if not (case.craft or case.refusal or case.interferer)]
+    by_reach = []
+    for reach in COST_REACHES:
+        LEAKAGE_REACH = reach
+        by_reach.append(cost_rows(cases, lanes))
+    LEAKAGE_REACH = saved
+
+    columns = [("case", 14), ("users", 5)]
+    for reach in COST_REACHES:
+        columns += [(f"on, {reach}", 9), (f"off, {reach}", 9)]
+    columns += [(f"timing, {reach}", 12) for reach in COST_REACHES]
+    rule = "  ".join("=" * width for _, width in columns)
+    lines = [COST_HEADER.format(reaches=" and ".join(str(r) for r in COST_REACHES)), rule,
+             "  ".join(f"{name:<{width}}" for name, width in columns).rstrip(), rule]
+    for n, case in enumerate(cases):
+        figures = [f for rows in by_reach for f in rows[n][:2]] + [rows[n][2] for rows in by_reach]
+        cells = [f"{case.name:<14}", f"{len(case.rus):>5}"]
+        cells += [f"{f:>9.1f}" for f in figures[:2 * len(COST_REACHES)]]
+        cells += [f"{f:>12.2f}" for f in figures[2 * len(COST_REACHES):]]
+        lines.append("  ".join(cells))
+    lines += [rule, ""]
+    return "\n".join(lines)
+
+
 def main(argv=None):
     global LEAKAGE_REACH
     parser = argparse.ArgumentParser(description="generate the testbench cases")
@@ -1001,17 +1147,34 @@
                         help="write ECO 1's cases and saturation flags to FOLDER, and nothing else")
     parser.add_argument("--cases", default=os.path.join("tests", "cases"),
                         help="the set whose saturation flags --eco lists (default tests/cases)")
+    parser.add_argument("--cancel-off", action="store_true",
+                        help="set CANCEL_OFF with MAP_VALID in every case (with --out or --errors)")
+    parser.add_argument("--eco2", metavar="FOLDER",
+                        help="write ECO 2's cases to FOLDER, numbered after those of tests/cases "
+                        "and eco/cases, and nothing else")
+    parser.add_argument("--cost", metavar="FILE",
+                        help="write the error table with and without the cancellation to FILE, "
+                        "and nothing else")
     args = parser.parse_args(argv)
     if args.eco:
         eco_set(args.eco, args.cases, args.lanes)
         return 0
+    if args.eco2:
+        eco2_set(args.eco2, args.lanes, [args.cases, os.path.join("eco", "cases")])
+        return 0
+    if args.cost:
+        with open(args.cost, "w") as handle:
+            handle.write(cost_table(args.lanes))
+        return 0
+    if args.cancel_off and not (args.out or args.errors):
+        parser.error("--cancel-off needs --out or --errors, to keep the committed sets as they are")
 
     # The committed cases keep the default reach. A wider one only serves --errors.
     if args.leakage_reach != LEAKAGE_REACH and not args.errors:
         parser.error("--leakage-reach other than the default needs --errors")
     LEAKAGE_REACH = args.leakage_reach
     cases = case_list()
-    built = [build(case, args.lanes) for case in cases]
+    built = [build(case, args.lanes, args.cancel_off) for case in cases]
     if args.errors:
         print(f"leakage reach {LEAKAGE_REACH} tones, RMS error in Q1.15 LSB and eighths of a sample")
         print("case                pass 1    pass 2    pass 3    timing")
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -412,6 +412,79 @@
     assert model.saturated_count(model.COUNT_LIMIT - 1, saturating) == model.COUNT_LIMIT
 
 
+# CANCEL_OFF
+
+def test_cancel_off_repeats_pass_1():
+    case = next(case for case in gen_cases.case_list() if case.name == "ru26_all")
+    _, plain, _ = gen_cases.build(case, 1)
+    case_file, off, _ = gen_cases.build(case, 1, cancel_off=True)
+    assert plain.passes[2].cfo != plain.passes[0].cfo
+    for p in off.passes:
+        assert (p.cfo, p.timing, p.conj_sum, p.pilot_sum) == (
+            plain.passes[0].cfo, plain.passes[0].timing, plain.passes[0].conj_sum,
+            plain.passes[0].pilot_sum)
+    assert off.results == list(zip(plain.passes[0].cfo, plain.passes[0].timing))
+    assert (model.REG_CTRL, 3) in case_file.writes
+
+
+def test_each_swap_takes_the_bit_alone():
+    case = next(case for case in gen_cases.case_list() if case.name == "ru26_all")
+    case_file = gen_cases.build(case, 1)[0]
+    configuration = gen_cases.committed(case_file)
+    samples = model.unpack_beats(case_file.beats)
+
+    def sent(bits):
+        passes = model.estimate(samples, configuration.tone_map, configuration.active, 1,
+                                cancel_off=bits)
+        return passes[-1].cfo
+
+    plain = model.estimate(samples, configuration.tone_map, configuration.active, 1)
+    assert sent((False, False)) == plain[2].cfo
+    assert sent((True, True)) == plain[0].cfo
+    assert sent((False, True)) == plain[0].cfo
+    assert sent((True, False)) == plain[1].cfo != plain[2].cfo
+
+
+def test_ctrl_write_timing_at_a_swap():
+    assert model.bits_at_swaps(False) == (False, False)
+    assert model.bits_at_swaps(True) == (True, True)
+    assert model.bits_at_swaps(False, (True, 1, -2)) == (True, True)
+    assert model.bits_at_swaps(False, (True, 1, -1)) == (True, True)
+    assert model.bits_at_swaps(False, (True, 1, 0)) == (False, True)
+    assert model.bits_at_swaps(False, (True, 1, 1)) == (False, True)
+    assert model.bits_at_swaps(True, (False, 2, -1)) == (True, False)
+    assert model.bits_at_swaps(True, (False, 2, 0)) == (True, True)
+    try:
+        model.bits_at_swaps(False, (True, 3, 0))
+    except ValueError:
+        pass
+    else:
+        raise AssertionError("a write at swap 3 was taken")
+
+
+def test_ctrl_write_stores_both_bits():
+    configuration = model.Configuration()
+    configuration.write(model.REG_CTRL, 3)
+    assert configuration.map_valid and configuration.cancel_off
+    configuration.write(model.REG_TONE_MAP, 0)
+    assert not configuration.map_valid and configuration.cancel_off
+    configuration.write(model.REG_CTRL, 1)
+    assert configuration.map_valid and not configuration.cancel_off
+
+
+def test_case_header_carries_the_ctrl_write():
+    case = next(case for case in gen_cases.case_list() if case.name == "ru26_all")
+    for ctrl_write in (None, (True, 2, -1), (False, 1, 0), (True, 1, -100)):
+        case_file, outcome, _ = gen_cases.build(case, 1, not ctrl_write or not ctrl_write[0],
+                                                ctrl_write)
+        parsed = model.CaseFile.parse(case_file.text())
+        assert parsed.ctrl_write == ctrl_write
+        assert parsed.words()[0] >> 64 == 0
+        rerun = model.run_case(parsed.writes, parsed.beats, parsed.lanes,
+                               ctrl_write=parsed.ctrl_write)
+        assert rerun.results == outcome.results
+
+
 def main():
     tests = [(name, test) for name, test in sorted(globals().items())
              if name.startswith("test_") and callable(test)]
