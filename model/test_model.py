#!/usr/bin/env python3
"""Self-test of the reference model, for pytest or plain python3."""

import math
import os
import random
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import cfo_model as model  # noqa: E402
import gen_cases  # noqa: E402

CASES = gen_cases.case_folder(1)
TWO_LANE_CASES = gen_cases.case_folder(2)

# Tables as listed in the specification (Estimation, Tables)
SPEC_A = [8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1, 0]
SPEC_R = [32768, 16384, 10923, 8192, 6554, 5461, 4681, 4096, 3641, 3277, 2979, 2731, 2521,
          2341, 2185, 2048, 1928, 1820, 1725, 1638, 1560, 1489, 1425, 1365, 1311, 1260, 1214,
          1170, 1130, 1092, 1057, 1024, 993, 964, 936, 910, 886, 862, 840, 819, 799, 780, 762,
          745, 728, 712, 697, 683, 669, 655, 643, 630, 618, 607, 596, 585, 575, 565, 555, 546,
          537, 529, 520]


def two_user_table():
    table = model.UserTable(count=2, cfo_scale=gen_cases.CFO_SCALE)
    table.first[:2] = [12, 38]
    table.last[:2] = [37, 63]
    return table


def all_used_map():
    return [0] * 12 + [1] * 1001 + [0] * 11


def taps_by_tone(tone_map, table):
    tones, users = model.used_tones(tone_map, table)
    taps = model.neighbour_taps(tones, users)
    return {k: [(tones[j], d) for j, d in t] for k, t in zip(tones, taps)}


def single_user(first, last, tone_map_value=1):
    table = model.UserTable(count=1, cfo_scale=gen_cases.CFO_SCALE)
    table.first[0] = first
    table.last[0] = last
    tone_map = [0] * 12 + [tone_map_value] * 1001 + [0] * 11
    return table, tone_map


def flat_samples(symbol1, symbol2):
    return [[[value] * model.TONES for _ in range(model.ANTENNAS)] for value in (symbol1, symbol2)]


# Tables

def test_tables_match_specification():
    assert model.ARCTAN == SPEC_A
    assert model.RECIPROCAL[1:] == SPEC_R


# Rounding helpers

def test_rnd_hand_worked():
    assert model.rnd(5, 1) == 3
    assert model.rnd(-5, 1) == -2
    assert model.rnd(-6, 2) == -1
    assert model.rnd(7, 4) == 0
    assert model.rnd(8, 4) == 1
    assert model.rnd(-8, 4) == 0
    assert model.rnd(-9, 4) == -1
    assert model.rnd(32767, 4) == 2048
    assert model.rnd(-32768, 4) == -2048


def test_sat_hand_worked():
    assert model.sat(2047, 12) == 2047
    assert model.sat(2048, 12) == 2047
    assert model.sat(-2048, 12) == -2048
    assert model.sat(-2049, 12) == -2048
    assert model.sat(1 << 30, 24) == (1 << 23) - 1
    assert model.sat(-(1 << 30), 24) == -(1 << 23)


def test_coefficient_hand_worked():
    # eps = 0.1 tone spacing (3277): d = 1 gives 3277, d = -2 gives -rnd(3277 * 16384, 15)
    assert model.coefficient(3277, 1) == 3277
    assert model.coefficient(3277, -2) == -1639
    assert model.coefficient(-32768, 1) == -32768
    assert model.coefficient(-32768, -1) == 32767


# Neighbour rules

def test_neighbours_two_user_example():
    taps = taps_by_tone(all_used_map(), two_user_table())
    assert taps[37] == [(38, 1), (39, 2)]
    assert taps[36] == [(38, 2), (39, 3)]
    assert taps[38] == [(37, -1), (36, -2)]
    assert taps[39] == [(37, -2), (36, -3)]
    for k in list(range(12, 36)) + list(range(40, 64)):
        assert taps[k] == [], k


def test_neighbours_skip_null_tones():
    tone_map = all_used_map()
    tone_map[37] = 0
    tone_map[38] = 0
    taps = taps_by_tone(tone_map, two_user_table())
    assert taps[36] == [(39, 3), (40, 4)]
    assert taps[35] == [(39, 4), (40, 5)]
    assert taps[39] == [(36, -3), (35, -4)]


def test_neighbours_reach_and_user_order():
    table = model.UserTable(count=3)
    table.first[:3] = [12, 40, 140]
    table.last[:3] = [37, 75, 170]
    tone_map = all_used_map()
    for k in range(40, 76):
        tone_map[k] = 0
    taps = taps_by_tone(tone_map, table)

    # user 1 has no used tone, so users 0 and 2 are not neighbours
    assert taps[37] == []
    assert taps[140] == []

    table.first[1], table.last[1] = 38, 75
    tone_map = all_used_map()
    taps = taps_by_tone(tone_map, table)
    assert taps[75] == []
    assert taps[140] == []
    table.first[2] = 138
    taps = taps_by_tone(tone_map, table)
    assert taps[75] == [(138, 63)]
    assert taps[138] == [(75, -63)]


# CORDIC

def angle_error(x, y):
    exact = math.atan2(y, x) * 32768 / math.pi
    return (model.cordic_angle(x, y) - exact + 32768) % 65536 - 32768


def test_cordic_axes():
    assert model.cordic_angle(0, 0) == 0
    assert model.cordic_angle(1000000, 0) == 0
    assert abs(model.cordic_angle(0, 1000000) - 16384) <= 2
    assert abs(model.cordic_angle(0, -1000000) + 16384) <= 2
    assert abs(angle_error(-1000000, 0)) <= 2


def test_cordic_against_atan2():
    # The table entries are rounded, so the error can reach the sum of their rounding errors
    # plus the last residual angle, about 3.7 LSB. Most vectors stay within two LSB.
    exact = [math.atan(2.0 ** -i) * 32768 / math.pi for i in range(model.CORDIC_STEPS)]
    bound = sum(abs(a - e) for a, e in zip(model.ARCTAN, exact)) + exact[-1]
    generator = random.Random(7)
    errors = []
    for _ in range(20000):
        x = generator.randint(-(1 << 23), (1 << 23) - 1)
        y = generator.randint(-(1 << 23), (1 << 23) - 1)
        if max(abs(x), abs(y)) < (1 << 16):
            continue
        errors.append(abs(angle_error(x, y)))
    assert max(errors) <= bound
    assert sum(e <= 2 for e in errors) >= 0.9 * len(errors)


# Commit check

def test_commit_check_rules():
    table = two_user_table()
    assert model.commit_check(table, True) == []
    assert model.commit_check(table, False) != []

    for count in (0, 38):
        broken = table.copy()
        broken.count = count
        assert model.commit_check(broken, True) != []

    for field, user, value in (("first", 0, 11), ("last", 1, 1013), ("last", 0, 36),
                               ("first", 1, 37)):
        broken = table.copy()
        getattr(broken, field)[user] = value
        assert model.commit_check(broken, True) != [], (field, user, value)

    edge = table.copy()
    edge.count = 37
    for u in range(37):
        edge.first[u] = 12 + 26 * u
        edge.last[u] = 37 + 26 * u
    edge.last[36] = 1012
    assert model.commit_check(edge, True) == []


# Arithmetic of one pass

def test_sign_strip_saturates_each_negation():
    # z = -2048 with L = -1 and P = 1 gives -2047, and x1 = -2047, so each product is 2047 * 2047
    table, tone_map = single_user(12, 37, tone_map_value=-1)
    table.psign[0] = 1
    samples = flat_samples((32752, 0), (-32768, 0))
    result = model.estimate(samples, tone_map, table, 2)[0]
    per_tone = model.rnd(2047 * 2047, 9)
    assert result.conj_sum[0] == [26 * 4 * per_tone, 0]


def test_pilot_products_need_an_earlier_pilot():
    table, tone_map = single_user(12, 37)
    table.pilot[20] = True
    samples = flat_samples((4096, 0), (4096, 0))
    assert model.estimate(samples, tone_map, table, 2)[0].pilot_sum[0] == [0, 0]
    table.pilot[30] = True
    # each symbol gives rnd(256 * 256, 9) = 128 per antenna
    assert model.estimate(samples, tone_map, table, 2)[0].pilot_sum[0] == [4 * 2 * 128, 0]


def test_user_without_used_tones_gives_zeros():
    table, tone_map = single_user(100, 130)
    for k in range(100, 131):
        tone_map[k] = 0
    table.tscale[0] = 585
    samples = flat_samples((1000, 500), (-300, 900))
    for result in model.estimate(samples, tone_map, table, 2):
        assert result.cfo == [0] and result.timing == [0]


def test_noiseless_cfo_and_timing():
    table, tone_map = single_user(300, 405)
    table.tscale[0] = 293
    for offset in (11, 39, 67, 95):
        table.pilot[300 + offset] = True
    eps, tau = 0.13, 1.5
    rotation = 2 * math.pi * eps * gen_cases.SYMBOL_PERIOD_US / gen_cases.FFT_PERIOD_US
    samples = [[[(0, 0)] * model.TONES for _ in range(model.ANTENNAS)] for _ in range(2)]
    for s in range(2):
        for a in range(model.ANTENNAS):
            for k in range(300, 406):
                phase = 2 * math.pi * k * tau / model.TONES + a + s * rotation
                samples[s][a][k] = (round(8000 * math.cos(phase)), round(8000 * math.sin(phase)))
    result = model.estimate(samples, tone_map, table, 2)[-1]
    assert abs(result.cfo[0] - eps * 32768) < 10
    assert abs(result.timing[0] - 8 * tau) <= 1


def test_grouping_matters_only_at_saturation():
    with open(os.path.join(CASES, "case_07.hex")) as handle:
        case = model.CaseFile.parse(handle.read())
    sums = {lanes: model.run_case(case.writes, case.beats, lanes).passes[-1].conj_sum[0]
            for lanes in (1, 2, 4)}
    assert len({tuple(s) for s in sums.values()}) == 3
    with open(os.path.join(CASES, "case_01.hex")) as handle:
        case = model.CaseFile.parse(handle.read())
    results = {lanes: model.run_case(case.writes, case.beats, lanes).results for lanes in (1, 2, 4)}
    assert results[1] == results[2] == results[4]


# Register map and case files

def test_register_writes_round_trip():
    rng = gen_cases.np.random.default_rng(1)
    rus = gen_cases.all_ru26()
    tone_map = gen_cases.tone_map_for(rus)
    table = gen_cases.user_table(rus, rng)
    configuration = model.Configuration()
    writes = model.tone_map_writes(tone_map) + [(model.REG_CTRL, 1)] + model.shadow_writes(table)
    for address, data in writes:
        assert configuration.write(address, data)
    assert configuration.commit() == []
    assert configuration.tone_map == tone_map
    assert configuration.active == table
    assert not configuration.write(model.REG_SHADOW_RU + 4 * 37, 0)


def test_tone_map_write_clears_map_valid():
    configuration = model.Configuration()
    configuration.write(model.REG_CTRL, 1)
    configuration.write(model.REG_TONE_MAP, 0b10_11_01_00)
    assert not configuration.map_valid
    assert configuration.tone_map[:4] == [0, 1, -1, 0]


def read_case(folder, number):
    with open(os.path.join(folder, f"case_{number:02d}.hex")) as handle:
        return model.CaseFile.parse(handle.read())


def test_committed_cases_are_current():
    for folder in (CASES, TWO_LANE_CASES):
        lanes = read_case(folder, 0).lanes
        with tempfile.TemporaryDirectory() as fresh_folder:
            gen_cases.main(["--lanes", str(lanes), "--out", fresh_folder])
            names = sorted(os.listdir(fresh_folder))
            assert names == sorted(n for n in os.listdir(folder) if n.endswith((".hex", ".rst")))
            for name in names:
                with open(os.path.join(fresh_folder, name)) as fresh, \
                        open(os.path.join(folder, name)) as kept:
                    assert fresh.read() == kept.read(), (folder, name)


def test_case_files_format():
    for folder, lanes in ((CASES, 1), (TWO_LANE_CASES, 2)):
        with open(os.path.join(folder, "index.hex")) as handle:
            index = [int(line, 16) for line in handle.read().split()]
        assert index[0] == len(index) - 1
        for number in index[1:]:
            with open(os.path.join(folder, f"case_{number:02d}.hex")) as handle:
                lines = handle.read().split("\n")
            assert lines[-1] == "" and len(lines) == model.CASE_WORDS + 1
            assert all(len(line) == 32 and int(line, 16) >= 0 for line in lines[:-1])
            header = int(lines[0], 16)
            assert header >> 64 == 0
            assert (header >> 8) & 7 == lanes, (folder, number)
            assert (header >> 16) & 0xFFFF <= model.MAX_WRITES


def test_lane_sets_share_their_stimulus():
    names = [case.name for case in gen_cases.case_list()]
    for number in range(len(names)):
        one, two = read_case(CASES, number), read_case(TWO_LANE_CASES, number)
        assert (one.writes, one.beats, one.flags) == (two.writes, two.beats, two.flags), number
    differing = [names[n] for n in range(len(names))
                 if read_case(CASES, n).results != read_case(TWO_LANE_CASES, n).results]
    assert differing == ["ru996_saturate", "saturate_negative", "saturate_order"]


def test_order_case_tells_every_order_apart():
    number = [case.name for case in gen_cases.case_list()].index("saturate_order")
    case = read_case(CASES, number)
    configuration = gen_cases.committed(case)
    samples = model.unpack_beats(case.beats)
    results = set()
    for _, groups in gen_cases.ORDERS + [("four lanes", [[0, 1, 2, 3]])]:
        last = model.estimate(samples, configuration.tone_map, configuration.active, 1,
                              groups=groups)[-1]
        results.add((last.cfo[0], last.timing[0]))
    # antenna 3 first and four lanes agree, since neither reaches the bound on the mixed tone
    assert len(results) == len(gen_cases.ORDERS)
    assert read_case(CASES, number).results != read_case(TWO_LANE_CASES, number).results
    assert read_case(CASES, number).results[0][1] != read_case(TWO_LANE_CASES, number).results[0][1]


def test_case_check_finds_a_wrong_result():
    path = os.path.join(CASES, "case_02.hex")
    assert model.check_files([path], False) == 0
    with open(path) as handle:
        words = handle.read().split()
    words[model.RESULTS_BASE] = f"{int(words[model.RESULTS_BASE], 16) ^ 1:032x}"
    with tempfile.TemporaryDirectory() as folder:
        bad = os.path.join(folder, "case_02.hex")
        with open(bad, "w") as handle:
            handle.write("\n".join(words) + "\n")
        assert model.check_files([bad], False) == 1


def main():
    tests = [(name, test) for name, test in sorted(globals().items())
             if name.startswith("test_") and callable(test)]
    failed = 0
    for name, test in tests:
        try:
            test()
        except Exception as error:  # report every failing test, not only the first
            failed += 1
            print(f"FAIL {name}: {type(error).__name__} {error}")
        else:
            print(f"pass {name}")
    print(f"{len(tests) - failed} of {len(tests)} tests passed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
