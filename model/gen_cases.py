#!/usr/bin/env python3
"""Generate the testbench cases in tests/cases/ from the reference model."""

import argparse
import os
import sys
import textwrap
from dataclasses import dataclass, field

import numpy as np

import cfo_model as model

HERE = os.path.dirname(os.path.abspath(__file__))
CASES = os.path.join(HERE, os.pardir, "tests", "cases")

# 4x HE-LTF with the 3.2 us guard interval of a trigger-based PPDU
FFT_PERIOD_US = 12.8
SYMBOL_PERIOD_US = 16.0
CFO_SCALE = round(65536 * FFT_PERIOD_US / (2 * SYMBOL_PERIOD_US))

# Leakage stops at three tones, which the canceller mostly removes. A longer 1/d tail reaches
# tones inside the RU that are never corrected and hides what passes 2 and 3 gain.
LEAKAGE_REACH = 3


# 80 MHz HE tone plan, in subcarriers

RU26 = [(-499, -474), (-473, -448), (-445, -420), (-419, -394), (-392, -367), (-365, -340),
        (-339, -314), (-311, -286), (-285, -260), (-257, -232), (-231, -206), (-203, -178),
        (-177, -152), (-150, -125), (-123, -98), (-97, -72), (-69, -44), (-43, -18),
        (-16, 16),
        (18, 43), (44, 69), (72, 97), (98, 123), (125, 150), (152, 177), (178, 203),
        (206, 231), (232, 257), (260, 285), (286, 311), (314, 339), (340, 365), (367, 392),
        (394, 419), (420, 445), (448, 473), (474, 499)]
CENTER_RU26 = 18
RU242 = [(-500, -259), (-258, -17), (17, 258), (259, 500)]
RU484 = [(-500, -17), (17, 500)]
RU996 = (-500, 500)

# pilot offsets from the first tone, and the pilot spacing D
PILOTS = {
    "26": ([6, 20], 14),
    "26c": ([6, 26], 20),
    "52": ([6, 20, 34, 48], 14),
    "106": ([11, 39, 67, 95], 28),
    "242": ([22 + 28 * j for j in range(8)], 28),
    "484": ([18 + 28 * j for j in range(16)], 28),
    "996": ([24 + 60 * j for j in range(16)], 60),
}


@dataclass
class ResourceUnit:
    first: int
    last: int
    kind: str

    @classmethod
    def from_subcarriers(cls, span, kind):
        return cls(span[0] + 512, span[1] + 512, kind)


def ru26(n):
    return ResourceUnit.from_subcarriers(RU26[n], "26c" if n == CENTER_RU26 else "26")


def ru_pair(a, b, kind):
    return ResourceUnit(RU26[a][0] + 512, RU26[b][1] + 512, kind)


def block_ru26(block, j):
    return 9 * block + j + (1 if block >= 2 else 0)


def split_half(rng, block, base):
    """One half of a 242-tone block: RU26 positions base to base + 3."""
    n = [block_ru26(block, base + j) for j in range(4)]
    layout = rng.choice(["106", "52+52", "52+26+26", "26+26+52", "26x4"])
    if layout == "106":
        return [ru_pair(n[0], n[3], "106")]
    if layout == "52+52":
        return [ru_pair(n[0], n[1], "52"), ru_pair(n[2], n[3], "52")]
    if layout == "52+26+26":
        return [ru_pair(n[0], n[1], "52"), ru26(n[2]), ru26(n[3])]
    if layout == "26+26+52":
        return [ru26(n[0]), ru26(n[1]), ru_pair(n[2], n[3], "52")]
    return [ru26(m) for m in n]


def random_allocation(rng, drop):
    rus = []
    for half in range(2):
        if rng.random() < 0.2:
            rus.append(ResourceUnit.from_subcarriers(RU484[half], "484"))
        else:
            for block in (2 * half, 2 * half + 1):
                if rng.random() < 0.25:
                    rus.append(ResourceUnit.from_subcarriers(RU242[block], "242"))
                    continue
                rus += split_half(rng, block, 0)
                if rng.random() < 0.7:
                    rus.append(ru26(block_ru26(block, 4)))
                rus += split_half(rng, block, 5)
        if half == 0 and rng.random() < 0.7:
            rus.append(ru26(CENTER_RU26))
    kept = [ru for ru in rus if rng.random() >= drop]
    return sorted(kept or rus[:1], key=lambda ru: ru.first)


# Tone map

def prbs9_signs():
    """LTF signs from PRBS9 (x^9 + x^5 + 1, all-ones seed): bit 1 is +1, bit 0 is -1."""
    state = 0x1FF
    signs = []
    for _ in range(model.TONES):
        bit = ((state >> 8) ^ (state >> 4)) & 1
        state = ((state << 1) | bit) & 0x1FF
        signs.append(1 if bit else -1)
    return signs


def tone_map_for(rus, sparse=()):
    """Guards and DC at zero, -3 to +3 also zero unless a 996-tone RU is allocated."""
    tone_map = prbs9_signs()
    dc_half_width = 2 if any(ru.kind == "996" for ru in rus) else 3
    for k in range(model.TONES):
        if k < model.LOWEST_TONE or k > model.HIGHEST_TONE or abs(k - 512) <= dc_half_width:
            tone_map[k] = 0
    # a sparse RU keeps only a few tones from the given offset on
    for ru, kept, offset in sparse:
        for k in range(ru.first, ru.last + 1):
            if not offset <= k - ru.first < offset + kept:
                tone_map[k] = 0
    return tone_map


# User table

def user_table(rus, rng, psign=None, pilot_counts=(), extra_pilots=()):
    table = model.UserTable(count=len(rus), cfo_scale=CFO_SCALE)
    for u, ru in enumerate(rus):
        offsets, spacing = PILOTS[ru.kind]
        table.first[u] = ru.first
        table.last[u] = ru.last
        table.psign[u] = int(rng.integers(2)) if psign is None else psign
        table.tscale[u] = round(65536 / (8 * spacing))
        kept = dict(pilot_counts).get(u, len(offsets))
        for offset in offsets[:kept]:
            table.pilot[ru.first + offset] = True
    for k in extra_pilots:
        table.pilot[k] = True
    return table


# Signal

@dataclass
class Truth:
    cfo: list = field(default_factory=list)
    timing: list = field(default_factory=list)


def synthesize(rus, tone_map, table, rng, level_dbfs, snr_db, cfo_limit=0.2,
               timing_limit=3.0, dc_offset=0.0, interferer=None, user_gains_db=()):
    """Received HE-LTF symbols (2 x 4 x 1024, complex) with CFO, timing, leakage and noise."""
    k = np.arange(model.TONES)
    ltf = np.array(tone_map, dtype=float)
    amplitude = 32768 * 10 ** (level_dbfs / 20)
    truth = Truth()
    total = np.zeros((2, model.ANTENNAS, model.TONES), dtype=complex)
    leakage = np.zeros_like(total)

    for u, ru in enumerate(rus):
        eps = rng.uniform(-cfo_limit, cfo_limit)
        tau = rng.uniform(-timing_limit, timing_limit)
        truth.cfo.append(eps * 32768)
        truth.timing.append(8 * tau)

        inside = (k >= ru.first) & (k <= ru.last)
        gain = amplitude * 10 ** ((rng.uniform(-2, 2) + dict(user_gains_db).get(u, 0.0)) / 20)
        ramp = np.exp(2j * np.pi * k * tau / model.TONES)
        rotation = np.exp(2j * np.pi * eps * SYMBOL_PERIOD_US / FFT_PERIOD_US)
        sign = -1.0 if table.psign[u] else 1.0

        signal = np.zeros_like(total)
        for a in range(model.ANTENNAS):
            flat = rng.uniform(0.6, 1.2) * np.exp(2j * np.pi * rng.random())
            echo = 0.15 * rng.random() * np.exp(2j * np.pi * rng.random())
            delay = rng.uniform(0.5, 2.0)
            channel = flat + echo * np.exp(-2j * np.pi * k * delay / model.TONES)
            signal[0, a] = np.where(inside, gain * channel * ramp * ltf, 0)
            signal[1, a] = signal[0, a] * sign * rotation
        total += signal

        # first-order leakage of this user into every tone outside its RU
        spread = np.zeros_like(total)
        for d in range(1, LEAKAGE_REACH + 1):
            spread[:, :, :-d] += signal[:, :, d:] / d
            spread[:, :, d:] -= signal[:, :, :-d] / d
        leakage += np.where(inside, 0, eps * spread)

    # interferer turning the opposite way to the last user, so a saturated sum comes back down
    if interferer:
        first, last, relative_db = interferer
        tones = slice(first, last + 1)
        level = amplitude * 10 ** (relative_db / 20)
        phase = np.exp(2j * np.pi * rng.random((model.ANTENNAS, last + 1 - first)))
        total[0, :, tones] += level * phase
        total[1, :, tones] += level * phase * -rotation * sign

    noise_rms = amplitude * 10 ** (-snr_db / 20)
    noise = rng.normal(size=total.shape) + 1j * rng.normal(size=total.shape)
    received = total + leakage + noise * noise_rms / np.sqrt(2)

    if dc_offset:
        offset = dc_offset * np.exp(2j * np.pi * rng.random())
        for d in range(-3, 4):
            received[:, :, 512 + d] += offset / (1 + abs(d))
    return received, truth


def quantize(received):
    parts = np.stack([received.real, received.imag], axis=-1)
    return np.clip(np.round(parts), -32768, 32767).astype(np.int64)


def beats_from(samples):
    beats = []
    for s in range(2):
        for k in range(model.TONES):
            beats.append(model.pack_beat([(int(samples[s, a, k, 0]), int(samples[s, a, k, 1]))
                                          for a in range(model.ANTENNAS)]))
    return beats


# Cases

@dataclass
class Case:
    name: str
    purpose: str
    seed: int
    rus: list
    level_dbfs: float = -12.0
    snr_db: float = 30.0
    psign: int = None
    sparse: tuple = ()
    pilot_counts: tuple = ()
    extra_pilots: tuple = ()
    code_10_tones: tuple = ()
    dc_offset: float = 0.0
    cfo_limit: float = 0.2
    interferer: tuple = None
    user_gains_db: tuple = ()
    refusal: str = ""
    craft: object = None


def allocation_of(seed, drop):
    return random_allocation(np.random.default_rng(seed), drop)


def four_ru242():
    return [ResourceUnit(12, 253, "242"), ResourceUnit(259, 500, "242"),
            ResourceUnit(506, 747, "242"), ResourceUnit(753, 994, "242")]


def center_allocation():
    return ([ResourceUnit.from_subcarriers(RU242[0], "242"), ru_pair(9, 12, "106"), ru26(13),
             ru_pair(14, 15, "52")] + [ru26(n) for n in range(16, 21)]
            + [ru_pair(21, 22, "52"), ru_pair(24, 27, "106"),
               ResourceUnit.from_subcarriers(RU242[3], "242")])


def short_allocation():
    # the last user starts 63 tones after the RU242 ends, at the canceller's reach
    start = RU242[1][1] + 512 + 63
    return ([ru26(n) for n in range(5)] + [ru_pair(5, 8, "106"),
             ResourceUnit.from_subcarriers(RU242[1], "242"), ResourceUnit(start, start + 25, "26")])


def ru996():
    return [ResourceUnit.from_subcarriers(RU996, "996")]


def all_ru26():
    return [ru26(n) for n in range(37)]


def spaced_ru26():
    # 37 RUs of 26 tones from tone 13 on, each after one tone that no user holds
    return [ResourceUnit(13 + 27 * u, 38 + 27 * u, "26") for u in range(37)]


def case_list():
    cases = [
        Case("ru26_all", "37 RU26 users, the full RU26 allocation with the center RU26, "
             "near full scale", 1, all_ru26(), level_dbfs=-8.0, snr_db=40.0),
        Case("ru996", "one 996-tone user over tones 12 to 1012 with the DC tones 510 to 514 null",
             2, ru996(), level_dbfs=-14.0),
        Case("mixed_a", "RU242, RU106, RU52 and RU26 users with the center RU26 and a few "
             "unallocated RUs", 3, allocation_of(12, 0.1), level_dbfs=-9.0),
        Case("mixed_b", "mixed allocation with gaps wider than 63 tones, CFOs up to 0.3 tone "
             "spacing", 4, allocation_of(17, 0.3), level_dbfs=-12.0, snr_db=25.0,
             cfo_limit=0.3),
        Case("mixed_c", "RU484 with RU106, RU52 and RU26 users at low level, a user without "
             "pilots, a user with one pilot, pilot flags on null and guard tones", 5,
             allocation_of(29, 0.05), level_dbfs=-24.0, snr_db=20.0,
             pilot_counts=((1, 0), (3, 1)), extra_pilots=(3, 510, 512, 1020),
             code_10_tones=tuple(range(8)) + (511, 513) + tuple(range(1016, 1024))),
        Case("center_dc", "center RU26 user and its neighbours with a large DC offset on the "
             "null tones 509 to 515", 6, center_allocation(), level_dbfs=-12.0,
             dc_offset=20000.0, extra_pilots=(512,)),
        Case("ru242_gaps", "four RU242 users at tones 12-253, 259-500, 506-747 and 753-994 with "
             "5-tone gaps, the third holding the DC tones", 7, four_ru242(), level_dbfs=-10.0),
        Case("ru996_saturate", "one 996-tone user near full scale with P = 1 and an interferer "
             "on tones 640 to 1012: the CFO sum saturates and comes back, so the antenna grouping "
             "shows", 36, ru996(), level_dbfs=-1.0, psign=1, interferer=(640, 1012, 0.0)),
        Case("empty_ru", "RU26 users with one used tone (user 0), no used tone (user 2) and two "
             "used tones (user 3), and a user with three used tones 63 tones above a stronger "
             "RU242 user, at the canceller's reach", 9, short_allocation(), level_dbfs=-12.0,
             cfo_limit=0.3, sparse=((0, 1, 10), (2, 0, 10), (3, 2, 10), (7, 3, 0)),
             user_gains_db=((6, 9.0), (7, 4.0))),
    ]
    refusals = [
        ("refuse_count_0", "user count 0", "count0"),
        ("refuse_count_38", "user count 38", "count38"),
        ("refuse_first_11", "first tone 11, below 12", "first"),
        ("refuse_last_1013", "last tone 1013, above 1012", "last"),
        ("refuse_span_25", "an RU of 25 tones", "span"),
        ("refuse_overlap", "a user starting on the last tone of the user before", "overlap"),
        ("refuse_map_invalid", "CTRL.MAP_VALID left clear after the tone map writes", "map"),
    ]
    for n, (name, purpose, refusal) in enumerate(refusals):
        cases.append(Case(name, "commit refused: " + purpose, 20 + n, all_ru26(), refusal=refusal))
    cases += [
        Case("strip_extremes", "35 RU26 users at low level, with one antenna of two tones in "
             "the middle of every RU set to values from -2048 to -1024 on all four components",
             40, all_ru26()[:35], level_dbfs=-30.0, craft=craft_extremes),
        Case("saturate_negative", "one 996-tone user whose conjugate sum saturates at -2^23 on "
             "both components, steps just inside and just past the bound and comes back to a "
             "small vector, and whose pilot sum saturates at -2^23 on both components", 41,
             ru996(), psign=1, craft=craft_negative_saturation),
        Case("saturate_pilot", "one 996-tone user with every tone a pilot, whose pilot sum "
             "saturates at -2^23 on both components, steps just inside and just past the bound "
             "and comes back to a small vector", 42, ru996(), craft=craft_pilot_saturation),
        Case("ru26_spaced", "37 users of 26 tones at tones 13 + 27u to 38 + 27u, each after one "
             "tone with a nonzero LTF value that no user holds", 43, spaced_ru26()),
        Case("saturate_order", "one 996-tone user whose conjugate and pilot sums reach 2^23 - 1 "
             "with products of mixed signs on the four antennas and come back, so that every "
             "order of antenna groups gives its own result", 44, ru996(), psign=0,
             craft=craft_lane_order),
    ]
    return cases


# Crafted samples. Both set the 12-bit value v of a sample as 16 * v, which rounds back to v.

# 0x800 and 0x800 with one more bit set, so a compare with -2048 that ignores a bit shows
EXTREMES = [-2048] + [-2048 + (1 << b) for b in range(11)]


def set_tone(samples, symbol, antenna, tone, value):
    samples[symbol, antenna, tone] = [16 * value[0], 16 * value[1]]


def craft_extremes(samples, tone_map, table):
    """One antenna of two middle tones of each RU, which the canceller never corrects, takes
    extreme values on all four components, so that the angle of the user's conjugate sum
    follows each of them. For a user with P = 0 they sit on tones with L = -1 and reach the LTF
    negation. For a user with P = 1 symbol 2 takes them after the LTF sign, so that they reach
    the P-matrix negation as they are."""
    count = 0
    for u in range(table.count):
        used = [k for k in range(table.first[u], table.last[u] + 1) if tone_map[k] != 0]
        middle = used[3:-3]
        if not table.psign[u]:
            middle = [k for k in middle if tone_map[k] < 0]
        for n, k in enumerate((middle[0], middle[-1])):
            a = (u + 2 * n) % model.ANTENNAS
            values = [EXTREMES[(count + 5 * e) % len(EXTREMES)] for e in range(4)]
            count += 1
            if table.psign[u]:
                values[2:] = [min(v * tone_map[k], 2047) for v in values[2:]]
            set_tone(samples, 0, a, k, values[:2])
            set_tone(samples, 1, a, k, values[2:])


def craft_negative_saturation(samples, tone_map, table):
    """With x2 = (b, 0) after the sign strip, a tone adds rnd(x1.i * b, 9) to the real part of
    the conjugate sum and rnd(-x1.q * b, 9) to the imaginary part, so the sum follows a planned
    path. Every tone after the path is a pilot with x1 = 0 and x2 turning by -3 pi / 4 a tone."""
    u = 0
    used = [k for k in range(table.first[u], table.last[u] + 1) if tone_map[k] != 0]
    second_sign = -1 if table.psign[u] else 1

    # (b, x1.i, x1.q): 1,026 steps of -8,184 go past -2^23, +2 and -1 stay inside the bound,
    # -3 takes the imaginary part 2 past it, and 1,024 steps of +8,184 and five fine steps end
    # at (137, -211). A bound off by a few LSB changes the real part or the imaginary part.
    coarse = 2047
    assert model.rnd(coarse * coarse, 9) == 8184
    steps = [(coarse, -coarse, coarse)] * 1026 + [(512, 2, -2), (512, -1, 1), (512, 0, 3)]
    steps += [(coarse, coarse, -coarse)] * 1024
    real_adds = [2047, 2047, 2047, 2047, 140]
    imaginary_adds = [2047, 2047, 2047, 1840, 0]
    steps += [(512, re, -im) for re, im in zip(real_adds, imaginary_adds)]

    samples[:, :, :] = 0
    slot = 0
    for position, k in enumerate(used):
        sign = tone_map[k]
        table.pilot[k] = slot + model.ANTENNAS > len(steps)
        for a in range(model.ANTENNAS):
            if slot < len(steps):
                b, first_i, first_q = steps[slot]
                x1 = (first_i, first_q)
                x2 = (b, 0)
            else:
                turn = 2047 * np.exp(-0.75j * np.pi * position)
                x1 = (0, 0)
                x2 = (int(round(turn.real)), int(round(turn.imag)))
            set_tone(samples, 0, a, k, (sign * x1[0], sign * x1[1]))
            set_tone(samples, 1, a, k, (sign * second_sign * x2[0], sign * second_sign * x2[1]))
            slot += 1


def craft_lane_order(samples, tone_map, table):
    """The conjugate sum climbs on both components to 4,000 below 2^23 - 1, and then one tone
    adds +P, -P, +P, -P (P = 8,184) to the real part and +P, +P, -P, -P to the imaginary part on
    antennas 0 to 3. Each order of antenna groups saturates a different set of these, and the sum
    comes back down by the climb, so the differences decide the angle. The pilot sum then follows
    the same kind of path on its real part, with +Q, -Q, +Q, -Q (Q = 16,368) at 8,191 below the
    bound, and ends with a quarter turn that puts 65,472 on its imaginary part."""
    u = 0
    used = [k for k in range(table.first[u], table.last[u] + 1) if tone_map[k] != 0]
    second_sign = -1 if table.psign[u] else 1
    full = 2047

    # conjugate path as (b, x1.i, x1.q) a antenna, with x2 = (b, 0): rnd(x1.i * b, 9) adds to the
    # real part and rnd(-x1.q * b, 9) to the imaginary part
    climb = [(full, full, -full)] * model.ANTENNAS
    fine = [(512, v, -v) for v in (2047, 2047, 97, 0)]
    mixed = [(full, full * re, -full * im) for re, im in ((1, 1), (-1, 1), (1, -1), (-1, -1))]
    descend = [(full, -full, full)] * model.ANTENNAS
    conjugate_tones = [climb] * 256 + [fine, mixed] + [descend] * 256

    # pilot path as the turn of x2 on each antenna from the pilot tone before, with x1 = 0
    pilot_turns = [[0] * model.ANTENNAS] * 128 + [[0, 180, 0, 180]] + [[180] * model.ANTENNAS] * 128
    pilot_turns += [[90] * model.ANTENNAS]
    assert len(conjugate_tones) + 1 + len(pilot_turns) <= len(used)

    samples[:, :, :] = 0
    for k in range(table.first[u], table.last[u] + 1):
        table.pilot[k] = False
    for k, antennas in zip(used, conjugate_tones):
        sign = tone_map[k]
        for a, (b, first_i, first_q) in enumerate(antennas):
            set_tone(samples, 0, a, k, (sign * first_i, sign * first_q))
            set_tone(samples, 1, a, k, (sign * second_sign * b, 0))

    pilots = used[len(conjugate_tones):len(conjugate_tones) + 1 + len(pilot_turns)]
    values = [(full, full)] * model.ANTENNAS
    for n, k in enumerate(pilots):
        if n > 0:
            values = [{0: (x, y), 90: (-y, x), 180: (-x, -y)}[turn]
                      for (x, y), turn in zip(values, pilot_turns[n - 1])]
        table.pilot[k] = True
        sign = tone_map[k] * second_sign
        for a, (x, y) in enumerate(values):
            set_tone(samples, 1, a, k, (sign * x, sign * y))


def refuse(table, refusal):
    """Break exactly one rule of the commit check in a valid table."""
    if refusal == "count0":
        table.count = 0
    elif refusal == "count38":
        table.count = 38
    elif refusal == "first":
        table.first[0] = 11
    elif refusal == "last":
        table.last[table.count - 1] = 1013
    elif refusal == "span":
        table.last[5] = table.first[5] + 24
    elif refusal == "overlap":
        table.first[8] = table.last[7]


def build(case, lanes):
    rng = np.random.default_rng(case.seed)
    tone_map = tone_map_for(case.rus, [(case.rus[u], kept, offset)
                                       for u, kept, offset in case.sparse])
    table = user_table(case.rus, rng, case.psign, case.pilot_counts, case.extra_pilots)
    received, truth = synthesize(case.rus, tone_map, table, rng, case.level_dbfs, case.snr_db,
                                 case.cfo_limit, dc_offset=case.dc_offset,
                                 interferer=case.interferer, user_gains_db=case.user_gains_db)
    samples = quantize(received)
    if case.craft:
        case.craft(samples, tone_map, table)
    beats = beats_from(samples)

    entries = len(case.rus)
    refuse(table, case.refusal)
    writes = model.tone_map_writes(tone_map)
    for k in case.code_10_tones:
        address, data = writes[k // 16]
        writes[k // 16] = (address, data | (0b10 << (2 * (k % 16))))
    if case.refusal != "map":
        writes.append((model.REG_CTRL, 1))
    writes += model.shadow_writes(table, entries)

    outcome = model.run_case(writes, beats, lanes)
    case_file = model.CaseFile(lanes, writes, beats, outcome.flags, outcome.results)
    return case_file, outcome, truth


def craft_pilot_saturation(samples, tone_map, table):
    """Symbol 1 is zero, so only the symbol 2 products of adjacent pilots add into the pilot
    sum. A coarse tone turns every antenna's x2 = (+-2047, +-2047) by -90 or 180 degrees on the
    way down and by 0 or +90 degrees on the way up, adding 16,368 to one component. A fine
    tone puts the step f on antenna 0 between a tone with x2 = (512, 0) and a tone with
    x2 = 0, so that f is added exactly."""
    u = 0
    used = [k for k in range(table.first[u], table.last[u] + 1) if tone_map[k] != 0]
    second_sign = -1 if table.psign[u] else 1
    zero = [(0, 0)] * model.ANTENNAS
    tones = []
    pilot_sum = [0, 0]

    def add(product):
        for part in range(2):
            pilot_sum[part] = model.sat(pilot_sum[part] + product[part], model.ACC_BITS)

    def coarse(turns):
        x, y = 2047, 2047
        tones.append([(x, y)] * model.ANTENNAS)
        for turn in turns:
            x, y = {-90: (y, -x), 180: (-x, -y), 0: (x, y), 90: (-y, x)}[turn]
            tones.append([(x, y)] * model.ANTENNAS)
            product = {-90: (0, -16368), 180: (-16368, 0), 0: (16368, 0), 90: (0, 16368)}[turn]
            for _ in range(model.ANTENNAS):
                add(product)

    def fine(step):
        tones.extend([zero, [(512, 0)] + zero[1:], [step] + zero[1:], zero])
        add(step)

    # down past -2^23, +2 on the real part inside the bound, -2 on the imaginary part past it
    coarse([-90, 180] * 130)
    fine((2, 0))
    fine((0, -2))

    # back up, then fine steps to (5, -3), small enough that a 2 LSB change moves the timing
    coarse([0, 90] * 128)
    while pilot_sum != [5, -3]:
        fine(tuple(max(-2047, min(2047, target - now))
                   for target, now in zip((5, -3), pilot_sum)))
    assert len(tones) <= len(used)

    samples[:, :, :] = 0
    for k, values in zip(used, tones):
        table.pilot[k] = True
        for a, x2 in enumerate(values):
            sign = tone_map[k] * second_sign
            set_tone(samples, 1, a, k, (sign * x2[0], sign * x2[1]))
    for k in used[len(tones):]:
        table.pilot[k] = False


# README

def committed(case_file):
    configuration = model.Configuration()
    for address, data in case_file.writes:
        configuration.write(address, data)
    configuration.commit()
    return configuration


def dc_check(cases, built):
    """CFO of the center RU26 user in center_dc, as it is and with the null tones summed."""
    n = next(n for n, case in enumerate(cases) if case.name == "center_dc")
    case_file, outcome, _ = built[n]
    center = next(u for u, ru in enumerate(cases[n].rus) if ru.kind == "26c")
    configuration = committed(case_file)
    tone_map = list(configuration.tone_map)
    for k in range(509, 516):
        tone_map[k] = 1
    passes = model.estimate(model.unpack_beats(case_file.beats), tone_map, configuration.active,
                            case_file.lanes)
    return outcome.results[center][0], passes[-1].cfo[center]


def reach_check(cases, built):
    """CFO of the last user of empty_ru, as it is and with the canceller's reach cut to 62."""
    n = next(n for n, case in enumerate(cases) if case.name == "empty_ru")
    case_file, outcome, _ = built[n]
    configuration = committed(case_file)
    passes = model.estimate(model.unpack_beats(case_file.beats), configuration.tone_map,
                            configuration.active, case_file.lanes, model.NEIGHBOUR_REACH - 1)
    return outcome.results[-1][0], passes[-1].cfo[-1]


# Accumulation orders that saturate_order tells apart, as antenna groups in order
ORDERS = [
    ("one lane", [[0], [1], [2], [3]]),
    ("two lanes", [[0, 1], [2, 3]]),
    ("two lanes, 0+2 then 1+3", [[0, 2], [1, 3]]),
    ("one lane, antenna 3 first", [[3], [2], [1], [0]]),
]


def case_folder(lanes):
    """The one-lane set stands in tests/cases, every other lane count in a folder below it."""
    folder = {1: [], 2: ["two_lane"], 4: ["four_lane"]}[lanes]
    return os.path.join(CASES, *folder)


def order_check(cases, built):
    """Final sums and estimates of saturate_order in each order of ORDERS."""
    n = next(n for n, case in enumerate(cases) if case.name == "saturate_order")
    case_file = built[n][0]
    configuration = committed(case_file)
    samples = model.unpack_beats(case_file.beats)
    rows = []
    for label, groups in ORDERS:
        last = model.estimate(samples, configuration.tone_map, configuration.active,
                              len(groups[0]), groups=groups)[-1]
        rows.append((label, last.conj_sum[0], last.pilot_sum[0], last.cfo[0], last.timing[0]))
    return rows


READINGS = """\
Readings of the specification
-----------------------------

The model takes these readings where the text leaves a choice.

* In the neighbour rules a list position that does not exist counts as a different user. The
  last used tone of the last user therefore takes the first rule and is not corrected, and a
  user with a single used tone is corrected against the next user only.
* A user with two used tones has its first tone taken by the second rule (second to last), since
  the first matching rule wins.
* The sign strip of symbol 2 applies ``L[k]`` first and then the P-matrix sign, each as its own
  saturating negation. With ``z = -2048``, ``L[k] = -1`` and ``P[u] = 1`` the result is therefore
  -2047, not -2048. Case ``ru996_saturate`` depends on this reading.
* The pilot products of a tone are kept per antenna and added into ``Q`` in the same antenna
  groups as the conjugate products.
* ``angle(C)`` takes the real part of ``C`` as ``x`` and the imaginary part as ``y``.
* ``LANES`` is 1, 2 or 4, the values for which a tone takes a whole number of cycles
  (``4 / LANES``). The model refuses 3.
* The expectation of a refused case assumes that no table is active when the case starts (core
  reset before the case). The refused commit then leaves the block without a valid table, and the
  PPDU that follows fails with cause *table*. A bench that keeps an earlier valid table active
  must skip the PPDU of such a case.
"""


def readme(cases, built, lanes, grouping, dc_check, reach_check, order_check):
    wide_cfo = " and ".join(f"``{case.name}``" for case in cases if case.cfo_limit > 0.2)
    lines = [
        ".. Generated by model/gen_cases.py from the reference model; do not edit.",
        "",
        "Test cases",
        "==========",
        "",
        f"Each ``case_NN.hex`` holds one PPDU for ``$readmemh`` into ``logic [127:0] mem "
        f"[0:4095]``, with the results that the reference model expects at ``LANES = {lanes}``. "
        "``index.hex`` gives the number of cases and then the case numbers, two hex digits a "
        "line, while the file names use two decimal digits (case number ``0a`` is "
        "``case_10.hex``). The set is regenerated with ``python3 model/gen_cases.py --lanes N`` "
        "for another lane count, and ``python3 model/cfo_model.py check --verbose FILE`` "
        "recomputes one case from its writes and beats and prints the CFO and timing of every "
        "user in each pass.",
        "",
        "=============  =============================================================================",
        "words          content",
        "=============  =============================================================================",
        "0              [5:0] expected user count (0 when the PPDU fails), [10:8] LANES, [31:16] "
        "number",
        "               of configuration writes W, [47:32] flags (bit 0: the PPDU fails with an "
        "error",
        "               transfer, bit 1: the commit is refused)",
        "1 to W         configuration writes in order, [43:32] byte address and [31:0] data, all "
        "strobes",
        "256 to 2303    the 2,048 beats of the capture window as ``tone_tdata``",
        "2304 + u       expected estimate of user u, [15:0] ``est_cfo`` and [27:16] ``est_timing``",
        "=============  =============================================================================",
        "",
        "Every case loads the whole tone map, sets ``CTRL.MAP_VALID`` (except "
        "``refuse_map_invalid``), and writes the shadow table (user count, CFO scale, the RU and "
        "timing scale of every user, all pilot words). The bench then pulses "
        "``ctl_table_commit`` and starts the PPDU. The refused cases carry a 37-user RU26 PPDU "
        "that is not captured, and ``refuse_count_38`` writes 37 user entries with a count of "
        "38.",
        "",
        "Signals",
        "-------",
        "",
        f"Each user gets a CFO of up to 0.2 tone spacing (0.3 in {wide_cfo}), a timing offset of up "
        "to 3 samples, a flat channel with a weak echo on every antenna, and its own level within "
        "2 dB of the case level. Symbol 2 carries the CFO rotation over one symbol period and the "
        "user's P-matrix sign. Every tone of a user leaks into the tones outside its RU, up to "
        f"{LEAKAGE_REACH} tones away, with the factor ``eps / (m - k)``. We stop the leakage there "
        "because the canceller corrects only the two tones at each RU edge, and a longer tail "
        "would hide its effect in the figures below. Noise is added on every tone, and the "
        "samples are rounded and clipped to 16 bits. ``center_dc`` adds a DC offset on tones 509 "
        "to 515 that does not rotate between the symbols, and ``ru996_saturate`` adds an "
        "interferer that turns the opposite way to the user.",
        "",
        "RU positions follow the 80 MHz HE tone plan (index = subcarrier + 512), except in "
        "``ru242_gaps`` and ``ru26_spaced``. The LTF values come from PRBS9 (``x^9 + x^5 + 1``, all-ones seed, bit 1 "
        "gives +1), with the guard tones 0 to 11 and 1013 to 1023 at zero. The DC tones -3 to +3 "
        "(509 to 515) are zero, or -2 to +2 (510 to 514) when a 996-tone RU is allocated.",
        "",
        "The scales assume a 4x HE-LTF (``Tfft`` = 12.8 us) with the 3.2 us guard interval of a "
        f"trigger-based PPDU, so ``S = 65536 * 12.8 / 32 = {CFO_SCALE}``. Pilots sit at a fixed "
        "spacing ``D`` inside each RU (14 tones for RU26 and RU52, 20 for the center RU26, 28 for "
        "RU106 to RU484, 60 for RU996), and ``T[u] = round(65536 / (8 * D))``.",
        "",
        "Cases",
        "-----",
        "",
        "====  ==================  =====  =====  ================================================",
        "case  name                users  flags  exercises",
        "====  ==================  =====  =====  ================================================",
    ]
    for n, (case, (case_file, outcome, truth)) in enumerate(zip(cases, built)):
        lines.append(f"{n:02d}    {case.name:<18}  {len(case_file.results):>5}  {case_file.flags:>5}  "
                     f"{case.purpose}")
    grouped = ", ".join(f"{cfo} at LANES = {lanes}" for lanes, (cfo, _) in grouping.items())
    lines += [
        "====  ==================  =====  =====  ================================================",
        "",
        "In ``mixed_c`` the guard tones 0 to 7 and 1016 to 1023 and the DC tones 511 and 513 are "
        "written with the code ``10``, which reads as zero.",
        "",
        f"In ``center_dc`` the center RU26 user gets a CFO of {dc_check[0]}. If the null tones 509 "
        f"to 515 were summed, the DC offset would pull it to {dc_check[1]}.",
        "",
        f"In ``empty_ru`` the last user gets a CFO of {reach_check[0]}. Without its neighbour "
        f"tone at d = -63 it would get {reach_check[1]}.",
        "",
        "In ``ru996_saturate`` the real part of the CFO sum reaches the 24-bit limit and leaves it "
        f"again, so the final CFO depends on the antenna grouping: {grouped}. The expected "
        "results of every case hold for the LANES value in its header only.",
        "",
        "In ``ru26_spaced`` the tone before every RU is held by no user but has a nonzero LTF "
        "value, so a user whose first tone were taken too low would sum it.",
        "",
        "Three cases overwrite the synthesized samples with planned values. In "
        "``strip_extremes`` one antenna of two middle tones of every RU, which the canceller "
        "never corrects, carries -2048 or -2048 with one more bit set on all four components. "
        "For a user with P = 0 these tones have L = -1, and for a user with P = 1 symbol 2 "
        "carries the values after the LTF sign, so each negation of the sign strip sees every "
        "value. The other tones are at -30 dBFS, so the angle of each user's conjugate sum "
        "follows the extreme values, and a negation that saturates the wrong value moves the "
        "CFO by several LSB. The table has 35 users, so user 34 is the last. In ``saturate_negative`` the conjugate sum of the "
        "one user goes past -2^23 on both components, steps up by 2 and down by 1 inside the "
        "saturation bound, and comes back to (137, -211). On the way the imaginary part also "
        "steps 2 past the bound. A bound that is a few LSB off therefore changes the CFO. Its "
        "pilot sum saturates at -2^23 on both components. ``saturate_pilot`` takes the pilot "
        "sum of one user along the same kind of path, with every tone a pilot and symbol 1 at "
        "zero, and brings it back to (5, -3), so that a 2 LSB change moves the timing. The "
        "paths are planned for LANES = 1, where every antenna is its own group. None of the "
        "three cases is in the table below, because their samples no longer follow the signal "
        "model.",
        "",
    ]
    if lanes != 1:
        negative = next(outcome for case, (_, outcome, _) in zip(cases, built)
                        if case.name == "saturate_negative")
        conj_sum = negative.passes[-1].conj_sum[0]
        lines += [
            f"At LANES = {lanes} the conjugate sum of ``saturate_negative`` ends at "
            f"({conj_sum[0]}, {conj_sum[1]}) instead.",
            "",
        ]
    lines += [
        "A fourth case, ``saturate_order``, also overwrites its samples and is left out of the "
        "table below. Its conjugate sum climbs to 4,000 below the 24-bit limit on both "
        "components, and one tone then gives the four antennas products of mixed signs: +P, -P, "
        "+P, -P on the real part and +P, +P, -P, -P on the imaginary part (P = 8,184). Each "
        "order of antenna groups saturates a different set of these products, and the sum then "
        "comes down by as much as it climbed, so the difference decides the CFO. The pilot sum "
        "takes the same kind of path on its real part with +Q, -Q, +Q, -Q (Q = 16,368) at 8,191 "
        "below the limit, and ends with 65,472 on its imaginary part, so the timing differs too. "
        "The table gives the model's final sums and estimates for the orders of one lane and two "
        "lanes, and for two orders that the specification does not allow: two lanes that add "
        "antennas 0+2 and then 1+3, and one lane that takes antenna 3 first. The case file holds "
        "the results for the LANES value in its header, so a bench that reads the case set of "
        "another lane count fails on this case.",
        "",
        "=========================  ==================  ==================  ======  ======",
        "order                      conjugate sum       pilot sum           CFO     timing",
        "=========================  ==================  ==================  ======  ======",
    ]
    for label, conj_sum, pilot_sum, cfo, timing in order_check:
        lines.append(f"{label:<25}  {conj_sum[0]:>8} {conj_sum[1]:>8}   {pilot_sum[0]:>8} "
                     f"{pilot_sum[1]:>8}   {cfo:>6}  {timing:>6}")
    lines += [
        "=========================  ==================  ==================  ======  ======",
        "",
        "Estimation error",
        "----------------",
        "",
        "RMS error of the model's CFO in each pass against the CFO put into the signal, in Q1.15 "
        "LSB, and of the final timing, in eighths of a sample. Users with fewer than three used "
        "tones or without pilots are left out. The timing error includes the delay of the echo. "
        "At low level, noise on the neighbour tones that the canceller subtracts can outweigh "
        "the leakage it removes, so the error of a later pass is not always smaller.",
        "",
        "==================  ========  ========  ========  ========",
        "case                pass 1    pass 2    pass 3    timing",
        "==================  ========  ========  ========  ========",
    ]
    lines += error_rows(cases, built)
    lines += [
        "==================  ========  ========  ========  ========",
        "",
        READINGS,
    ]
    return "\n".join(textwrap.fill(line, 99) if is_prose(line) else line for line in lines)


def error_rows(cases, built):
    rows = []
    for case, (case_file, outcome, truth) in zip(cases, built):
        if not outcome.passes or case.craft:
            continue
        live = [u for u in range(len(case.rus)) if u not in [entry[0] for entry in case.sparse]]
        errors = [np.sqrt(np.mean([(p.cfo[u] - truth.cfo[u]) ** 2 for u in live]))
                  for p in outcome.passes]
        timed = [u for u in live if outcome.passes[-1].pilot_sum[u] != [0, 0]]
        timing = np.sqrt(np.mean([(outcome.passes[-1].timing[u] - truth.timing[u]) ** 2
                                  for u in timed]))
        rows.append(f"{case.name:<18}  " + "  ".join(f"{e:8.1f}" for e in errors)
                    + f"  {timing:8.1f}")
    return rows


def is_prose(line):
    return len(line) > 99 and "\n" not in line and line[0] not in "0123456789= "


def main(argv=None):
    global LEAKAGE_REACH
    parser = argparse.ArgumentParser(description="generate the testbench cases")
    parser.add_argument("--lanes", type=int, default=1, choices=(1, 2, 4))
    parser.add_argument("--out", help="folder of the set (default tests/cases for one lane, "
                        "tests/cases/two_lane for two, tests/cases/four_lane for four)")
    parser.add_argument("--leakage-reach", type=int, default=LEAKAGE_REACH,
                        help="tones on either side that each user leaks into")
    parser.add_argument("--errors", action="store_true",
                        help="print the estimation error of each case, and write no file")
    args = parser.parse_args(argv)

    # The committed cases keep the default reach. A wider one only serves --errors.
    if args.leakage_reach != LEAKAGE_REACH and not args.errors:
        parser.error("--leakage-reach other than the default needs --errors")
    LEAKAGE_REACH = args.leakage_reach
    cases = case_list()
    built = [build(case, args.lanes) for case in cases]
    if args.errors:
        print(f"leakage reach {LEAKAGE_REACH} tones, RMS error in Q1.15 LSB and eighths of a sample")
        print("case                pass 1    pass 2    pass 3    timing")
        print("\n".join(error_rows(cases, built)))
        return 0
    out = args.out or case_folder(args.lanes)
    os.makedirs(out, exist_ok=True)
    for n, (case_file, _, _) in enumerate(built):
        with open(os.path.join(out, f"case_{n:02d}.hex"), "w") as handle:
            handle.write(case_file.text())
    with open(os.path.join(out, "index.hex"), "w") as handle:
        handle.write(f"{len(cases):02x}\n" + "".join(f"{n:02x}\n" for n in range(len(cases))))
    saturating = next(case for case in cases if case.name == "ru996_saturate")
    grouping = {lanes: build(saturating, lanes)[1].results[0] for lanes in (1, 2, 4)}
    with open(os.path.join(out, "README.rst"), "w") as handle:
        handle.write(readme(cases, built, args.lanes, grouping, dc_check(cases, built),
                            reach_check(cases, built), order_check(cases, built)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
