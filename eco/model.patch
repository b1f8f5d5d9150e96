--- a/model/cfo_model.py
+++ b/model/cfo_model.py
@@ -293,6 +293,7 @@
     timing: list
     conj_sum: list
     pilot_sum: list
+    saturated: bool = False
 
 
 def antenna_groups(lanes):
@@ -305,6 +306,7 @@
     conj_sum = [[0, 0] for _ in range(count)]
     pilot_sum = [[0, 0] for _ in range(count)]
     last_pilot = [None] * count
+    saturated = False
 
     for pos, (k, u) in enumerate(zip(tones, users)):
 
@@ -348,7 +350,9 @@
             for acc, products in ((conj_sum[u], conj), (pilot_sum[u], pilot)):
                 for part in range(2):
                     group = sum(products[a][part] for a in members)
-                    acc[part] = sat(acc[part] + group, ACC_BITS)
+                    total = acc[part] + group
+                    acc[part] = sat(total, ACC_BITS)
+                    saturated |= acc[part] != total
 
     cfo = []
     timing = []
@@ -357,7 +361,7 @@
         cfo.append(sat(rnd(angle * table.cfo_scale, 16), CFO_BITS))
         angle = cordic_angle(pilot_sum[u][0], pilot_sum[u][1])
         timing.append(sat(rnd(angle * table.tscale[u], 16), TIMING_BITS))
-    return PassResult(cfo, timing, conj_sum, pilot_sum)
+    return PassResult(cfo, timing, conj_sum, pilot_sum, saturated)
 
 
 def estimate(samples, tone_map, table, lanes, reach=NEIGHBOUR_REACH, groups=None):
@@ -444,6 +448,24 @@
     flags: int
     results: list
 
+    @property
+    def saturated(self):
+        """A sum of some user clamped on an addition, in any pass."""
+        return any(p.saturated for p in self.passes)
+
+
+# SATURATED_COUNT
+
+COUNT_LIMIT = 0xFFFF
+
+
+def saturated_count(count, outcome, aborted=False):
+    """SATURATED_COUNT after one PPDU. The count moves at the end of pass 3, overrun included,
+    so a PPDU that fails with cause table (no passes) or is aborted leaves it as it was."""
+    if aborted or not outcome.passes or not outcome.saturated:
+        return count
+    return min(count + 1, COUNT_LIMIT)
+
 
 def run_case(writes, beats, lanes, configuration=None):
     """Apply the writes, commit, and run one PPDU; a fresh configuration stands for a core after reset."""
@@ -471,7 +493,9 @@
 
 
 def check_files(paths, verbose):
+    """Files are taken as PPDUs in order after a core reset, so the count adds up along them."""
     failures = 0
+    count = 0
     for path in paths:
         with open(path) as handle:
             case = CaseFile.parse(handle.read())
@@ -479,7 +503,9 @@
         state = "refused" if outcome.reasons else "accepted"
         good = outcome.flags == case.flags and outcome.results == case.results
         failures += not good
-        print(f"{path}: commit {state}, {len(outcome.results)} users, LANES {case.lanes}: "
+        count = saturated_count(count, outcome)
+        print(f"{path}: commit {state}, {len(outcome.results)} users, LANES {case.lanes}, sums "
+              f"{'saturated' if outcome.saturated else 'in range'}, SATURATED_COUNT {count}: "
               f"{'match' if good else 'MISMATCH'}")
         for reason in outcome.reasons:
             print(f"  refused: {reason}")
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -1,5 +1,5 @@
 #!/usr/bin/env python3
-"""Generate the testbench cases in tests/cases/ from the reference model."""
+"""Generate the testbench cases in tests/cases/, and those of ECO 1, from the reference model."""
 
 import argparse
 import os
@@ -472,6 +472,53 @@
             set_tone(samples, 1, a, k, (sign * x, sign * y))
 
 
+def craft_dc_gap(samples, tone_map, table):
+    """The real part of the conjugate sum climbs to 8,380,000 and stays there over the last eight
+    used tones before the DC gap, each of which ends with a group of +16,000, so that the sum and
+    its last group lie past 2^23 - 1 while no addition clamps. The lanes can hold a few tones back
+    for their neighbour window, so the additions may pause a few tones before the gap, and the
+    plateau covers that. After the gap the sum comes back down and ends at (15,952, 12,000).
+    Coarse groups add 16,368 with x1 = x2 = (2047, 2047), fine groups add v exactly with
+    x2 = (512, 0), and x2 = (2001, 2001) gives +-16,000."""
+    u = 0
+    used = [k for k in range(table.first[u], table.last[u] + 1) if tone_map[k] != 0]
+    below = [k for k in used if k < 512]
+    second_sign = -1 if table.psign[u] else 1
+    full = 2047
+
+    # (x1, x2) a group, one antenna a group at one lane
+    zero = ((0, 0), (0, 0))
+    up = ((full, full), (2001, 2001))
+    down_step = ((-full, -full), (2001, 2001))
+    climb = [((full, full), (full, full))] * 510
+    climb += [((v, 0), (512, 0)) for v in [full] * 7 + [1991]]
+    climb += [up]
+    climb += [down_step, zero, zero, up] * 7
+    down = [((-full, -full), (full, full))] * 511
+    down += [((0, -v), (512, 0)) for v in [full] * 5 + [1765]]
+    groups = [zero] * (model.ANTENNAS * len(below) - len(climb)) + climb + down
+    assert len(groups) <= model.ANTENNAS * len(used)
+
+    samples[:, :, :] = 0
+    for k in range(table.first[u], table.last[u] + 1):
+        table.pilot[k] = False
+    for n, (x1, x2) in enumerate(groups):
+        k = used[n // model.ANTENNAS]
+        a = n % model.ANTENNAS
+        sign = tone_map[k]
+        set_tone(samples, 0, a, k, (sign * x1[0], sign * x1[1]))
+        set_tone(samples, 1, a, k, (sign * second_sign * x2[0], sign * second_sign * x2[1]))
+
+
+# ECO 1 cases, numbered after the cases of tests/cases
+def eco_case_list():
+    return [
+        Case("dc_gap_bound", "one 996-tone user whose conjugate sum and last group lie past the "
+             "bound across the DC gap, while no addition clamps", 45, ru996(), psign=0,
+             craft=craft_dc_gap),
+    ]
+
+
 def refuse(table, refusal):
     """Break exactly one rule of the commit check in a valid table."""
     if refusal == "count0":
@@ -845,6 +892,101 @@
     return len(line) > 99 and "\n" not in line and line[0] not in "0123456789= "
 
 
+# ECO 1 set
+
+ECO_README = """\
+.. Generated by model/gen_cases.py --eco of ECO 1's patched sources, from the reference model;
+   do not edit.
+
+ECO 1 test cases
+================
+
+This folder holds what the patched testbench of ECO 1 reads beside ``tests/cases``. ``index.hex``
+lists the cases of this folder in the same format as there, and ``saturated.hex`` gives, for each
+case number of both folders, 1 where the model finds that some sum of some user clamped on an
+addition in one of the three passes and 0 where none did. A PPDU that ends its pass 3 with the
+flag at 1 adds one to ``SATURATED_COUNT``. The set is regenerated from the project's root with
+``make eco-sources DESIGN=anianiau_cfo_eco1`` and then ``python3
+build/anianiau_cfo_eco1/src/model/gen_cases.py --eco eco/cases``.
+
+====  ==================  =====  =========  ================================================
+case  name                users  saturated  exercises
+====  ==================  =====  =========  ================================================
+{rows}
+====  ==================  =====  =========  ================================================
+
+Case ``dc_gap_bound`` overwrites its samples with planned values. At one lane the real part of its
+conjugate sum climbs to {peak:,} with tone 502 and comes back to it with each used tone up to the
+DC gap, since tones 503 to 509 each add -{last:,}, 0, 0 and +{last:,} on antennas 0 to 3. The null tones
+510 to 514 follow, and while nothing is added the sum and its last group together come to
+{compare:,}, past the bound of {bound:,}. The lanes hold a few tones back for their neighbour
+window, so the pause in the additions can come a few tones before tone 509, and the plateau puts
+the same sum and group in front of it wherever it falls. The next group adds -{last:,} or
+{after:,}, so no addition clamps, and the case must not count. A saturation flag taken from the
+bound compare alone, without the addition, would count it.
+"""
+
+
+def eco_set(folder, cases_folder, lanes):
+    """Case files of eco_case_list() after those of cases_folder, and the saturation flag of
+    every case of both folders."""
+    with open(os.path.join(cases_folder, "index.hex")) as handle:
+        numbers = [int(word, 16) for word in handle.read().split()[1:]]
+    flags = {}
+    rows = []
+    for n in numbers:
+        with open(os.path.join(cases_folder, f"case_{n:02d}.hex")) as handle:
+            case_file = model.CaseFile.parse(handle.read())
+        flags[n] = model.run_case(case_file.writes, case_file.beats, case_file.lanes).saturated
+
+    first = max(numbers) + 1
+    os.makedirs(folder, exist_ok=True)
+    for n, case in enumerate(eco_case_list(), first):
+        case_file, outcome, _ = build(case, lanes)
+        flags[n] = outcome.saturated
+        rows.append(f"{n:02d}    {case.name:<18}  {len(case_file.results):>5}  "
+                    f"{int(outcome.saturated):>9}  {case.purpose}")
+        with open(os.path.join(folder, f"case_{n:02d}.hex"), "w") as handle:
+            handle.write(case_file.text())
+        if case.name == "dc_gap_bound":
+            gap = dc_gap_sums(case_file)
+    new = list(range(first, first + len(eco_case_list())))
+    with open(os.path.join(folder, "index.hex"), "w") as handle:
+        handle.write(f"{len(new):02x}\n" + "".join(f"{n:02x}\n" for n in new))
+    with open(os.path.join(folder, "saturated.hex"), "w") as handle:
+        handle.write("".join(f"{int(flags[n]):02x}\n" for n in range(max(flags) + 1)))
+    with open(os.path.join(folder, "README.rst"), "w") as handle:
+        handle.write(ECO_README.format(rows="\n".join(textwrap.fill(row, 99, subsequent_indent=" " * 44)
+                                                       for row in rows), **gap))
+
+
+def dc_gap_sums(case_file):
+    """Real part of the conjugate sum around the DC gap of dc_gap_bound, in one pass."""
+    configuration = committed(case_file)
+    passes = model.estimate(model.unpack_beats(case_file.beats), configuration.tone_map,
+                            configuration.active, case_file.lanes)
+    assert not any(p.saturated for p in passes)
+    rounded = [[[(model.sat(model.rnd(i, 4), 12), model.sat(model.rnd(q, 4), 12))
+                 for i, q in antenna] for antenna in symbol]
+               for symbol in model.unpack_beats(case_file.beats)]
+
+    def group(k, a):
+        sign = configuration.tone_map[k]
+        first, second = rounded[0][a][k], rounded[1][a][k]
+        first = (sign * first[0], sign * first[1])
+        second = (sign * second[0], sign * second[1])
+        return model.conj_product(first, second)[0]
+
+    peak = sum(group(k, a) for k in range(12, 510) for a in range(model.ANTENNAS))
+    bound = (1 << (model.ACC_BITS - 1)) - 1
+    last = group(509, model.ANTENNAS - 1)
+    assert peak + last > bound
+    for k in range(502, 510):
+        assert sum(group(j, a) for j in range(12, k + 1) for a in range(model.ANTENNAS)) == peak
+    return {"peak": peak, "last": last, "compare": peak + last, "bound": bound,
+            "after": group(515, 0)}
+
+
 def main(argv=None):
     global LEAKAGE_REACH
     parser = argparse.ArgumentParser(description="generate the testbench cases")
@@ -855,7 +997,14 @@
                         help="tones on either side that each user leaks into")
     parser.add_argument("--errors", action="store_true",
                         help="print the estimation error of each case, and write no file")
+    parser.add_argument("--eco", metavar="FOLDER",
+                        help="write ECO 1's cases and saturation flags to FOLDER, and nothing else")
+    parser.add_argument("--cases", default=os.path.join("tests", "cases"),
+                        help="the set whose saturation flags --eco lists (default tests/cases)")
     args = parser.parse_args(argv)
+    if args.eco:
+        eco_set(args.eco, args.cases, args.lanes)
+        return 0
 
     # The committed cases keep the default reach. A wider one only serves --errors.
     if args.leakage_reach != LEAKAGE_REACH and not args.errors:
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -356,6 +356,62 @@
         assert model.check_files([bad], False) == 1
 
 
+# Saturation flag and SATURATED_COUNT
+
+def built_case(name, cases):
+    case = next(case for case in cases if case.name == name)
+    return gen_cases.build(case, 1)[:2]
+
+
+def test_saturation_flag_follows_a_clamp():
+    _, outcome = built_case("saturate_order", gen_cases.case_list())
+    assert outcome.saturated
+    assert all(p.saturated for p in outcome.passes)
+    _, outcome = built_case("ru996", gen_cases.case_list())
+    assert not outcome.saturated
+
+
+def test_saturation_flag_ignores_a_sum_past_the_bound_without_an_addition():
+    case_file, outcome = built_case("dc_gap_bound", gen_cases.eco_case_list())
+    assert not outcome.saturated
+    sums = gen_cases.dc_gap_sums(case_file)
+    assert sums["compare"] > sums["bound"] >= sums["peak"]
+    assert sums["peak"] + sums["after"] <= sums["bound"]
+
+
+def test_saturation_flag_of_the_last_group_of_a_user():
+    # 512 groups of +16,368 leave the sum 8,191 below the bound, and only the user's very last
+    # group (antenna 3 of tone 1012) takes it past
+    table, tone_map = single_user(12, 1012)
+    samples = flat_samples((0, 0), (0, 0))
+    samples = [[list(antenna) for antenna in symbol] for symbol in samples]
+    full = (2047 * 16, 2047 * 16)
+    for n in range(512):
+        k, a = 12 + n // 4, n % 4
+        samples[0][a][k] = full
+        samples[1][a][k] = full
+    passes = model.estimate(samples, tone_map, table, 1)
+    assert passes[0].conj_sum[0][0] == 512 * 16368 < (1 << 23) - 1
+    assert not any(p.saturated for p in passes)
+    samples[0][3][1012] = full
+    samples[1][3][1012] = full
+    passes = model.estimate(samples, tone_map, table, 1)
+    assert passes[0].conj_sum[0][0] == (1 << 23) - 1
+    assert all(p.saturated for p in passes)
+
+
+def test_saturated_count_events():
+    _, saturating = built_case("saturate_order", gen_cases.case_list())
+    _, clean = built_case("ru996", gen_cases.case_list())
+    failed = model.Outcome(True, [], [], model.FLAG_PPDU_FAILS, [])
+    assert model.saturated_count(0, saturating) == 1
+    assert model.saturated_count(0, clean) == 0
+    assert model.saturated_count(3, saturating, aborted=True) == 3
+    assert model.saturated_count(3, failed) == 3
+    assert model.saturated_count(model.COUNT_LIMIT, saturating) == model.COUNT_LIMIT
+    assert model.saturated_count(model.COUNT_LIMIT - 1, saturating) == model.COUNT_LIMIT
+
+
 def main():
     tests = [(name, test) for name, test in sorted(globals().items())
              if name.startswith("test_") and callable(test)]
