#!/usr/bin/env python3
"""Bit-exact reference model of the Anianiau-CFO estimator.

We follow the arithmetic of the specification step by step, in plain Python integers, so that
the RTL can be compared with it bit for bit. The model also decodes the configuration writes of
a case file, applies the commit check and runs the three passes of one PPDU.
"""

import argparse
import math
import sys
from dataclasses import dataclass, field

TONES = 1024
ANTENNAS = 4
BEATS = 2 * TONES
PASSES = 3
MAX_USERS = 37
LOWEST_TONE = 12
HIGHEST_TONE = 1012
MIN_SPAN = 25
NEIGHBOUR_REACH = 63

SAMPLE_BITS = 16
TONE_SAMPLE_BITS = 12
CFO_BITS = 16
TIMING_BITS = 12
ACC_BITS = 24
ANGLE_BITS = 16
CORDIC_STEPS = 16


# Rounding helpers

def rnd(value, bits):
    return (value + (1 << (bits - 1))) >> bits


def sat(value, width):
    high = (1 << (width - 1)) - 1
    low = -(1 << (width - 1))
    return max(low, min(high, value))


def wrap(value, width):
    half = 1 << (width - 1)
    return ((value + half) & ((1 << width) - 1)) - half


def to_signed(value, width):
    return wrap(value & ((1 << width) - 1), width)


# Tables

def arctan_table():
    return [math.floor(math.atan(2.0 ** -i) * 32768 / math.pi + 0.5) for i in range(CORDIC_STEPS)]


def reciprocal_table():
    # R[0] is a placeholder, since distances start at 1
    return [0] + [(65536 + n) // (2 * n) for n in range(1, NEIGHBOUR_REACH + 1)]


ARCTAN = arctan_table()
RECIPROCAL = reciprocal_table()


# Vectoring CORDIC

def cordic_angle(x, y):
    if x == 0 and y == 0:
        return 0

    if x < 0 and y >= 0:
        x, y, z = y, -x, 16384
    elif x < 0:
        x, y, z = -y, x, -16384
    else:
        z = 0

    for i in range(CORDIC_STEPS):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + ARCTAN[i]
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - ARCTAN[i]

    return wrap(z, ANGLE_BITS)


# Configuration

@dataclass
class UserTable:
    count: int = 0
    first: list = field(default_factory=lambda: [0] * MAX_USERS)
    last: list = field(default_factory=lambda: [0] * MAX_USERS)
    psign: list = field(default_factory=lambda: [0] * MAX_USERS)
    tscale: list = field(default_factory=lambda: [0] * MAX_USERS)
    pilot: list = field(default_factory=lambda: [False] * TONES)
    cfo_scale: int = 0

    def copy(self):
        return UserTable(self.count, list(self.first), list(self.last), list(self.psign),
                         list(self.tscale), list(self.pilot), self.cfo_scale)


def commit_check(table, map_valid):
    """Reasons for refusing a commit; an empty list means the commit is accepted."""
    reasons = []
    if not map_valid:
        reasons.append("map-valid flag clear")
    if not 1 <= table.count <= MAX_USERS:
        reasons.append(f"user count {table.count}")
        return reasons

    for u in range(table.count):
        if table.first[u] < LOWEST_TONE:
            reasons.append(f"user {u} first tone {table.first[u]} below {LOWEST_TONE}")
        if table.last[u] > HIGHEST_TONE:
            reasons.append(f"user {u} last tone {table.last[u]} above {HIGHEST_TONE}")
        if table.last[u] - table.first[u] < MIN_SPAN:
            reasons.append(f"user {u} spans {table.last[u] - table.first[u] + 1} tones")
        if u > 0 and table.first[u] <= table.last[u - 1]:
            reasons.append(f"user {u} starts at {table.first[u]}, user {u - 1} ends at {table.last[u - 1]}")
    return reasons


# Register offsets
REG_CTRL = 0x008
REG_SHADOW_USERS = 0x040
REG_SHADOW_CFO_SCALE = 0x044
REG_SHADOW_RU = 0x100
REG_SHADOW_TSCALE = 0x200
REG_SHADOW_PILOT = 0x300
REG_TONE_MAP = 0x400

TONE_MAP_CODE = {0: 0b00, 1: 0b01, -1: 0b11}
TONE_MAP_VALUE = {0b00: 0, 0b01: 1, 0b11: -1, 0b10: 0}


class Configuration:
    """The core's configuration state as seen through full-strobe register writes while idle."""

    def __init__(self):
        self.tone_map = [0] * TONES
        self.map_valid = False
        self.shadow = UserTable()
        self.active = None
        self.commit_refused = False

    def write(self, address, data):
        """Apply one write; returns False where the register map answers SLVERR."""
        address &= 0xFFC
        if address == REG_CTRL:
            self.map_valid = bool(data & 1)
        elif address == REG_SHADOW_USERS:
            self.shadow.count = data & 0x3F
        elif address == REG_SHADOW_CFO_SCALE:
            self.shadow.cfo_scale = data & 0xFFFF
        elif REG_SHADOW_RU <= address < REG_SHADOW_RU + 4 * MAX_USERS:
            u = (address - REG_SHADOW_RU) // 4
            self.shadow.first[u] = data & 0x3FF
            self.shadow.last[u] = (data >> 16) & 0x3FF
            self.shadow.psign[u] = (data >> 31) & 1
        elif REG_SHADOW_TSCALE <= address < REG_SHADOW_TSCALE + 4 * MAX_USERS:
            self.shadow.tscale[(address - REG_SHADOW_TSCALE) // 4] = data & 0xFFFF
        elif REG_SHADOW_PILOT <= address < REG_SHADOW_PILOT + TONES // 8:
            w = (address - REG_SHADOW_PILOT) // 4
            for j in range(32):
                self.shadow.pilot[32 * w + j] = bool((data >> j) & 1)
        elif REG_TONE_MAP <= address < REG_TONE_MAP + TONES // 4:
            w = (address - REG_TONE_MAP) // 4
            for j in range(16):
                self.tone_map[16 * w + j] = TONE_MAP_VALUE[(data >> (2 * j)) & 3]
            self.map_valid = False
        else:
            return False
        return True

    def commit(self):
        reasons = commit_check(self.shadow, self.map_valid)
        self.commit_refused = bool(reasons)
        if not reasons:
            self.active = self.shadow.copy()
        return reasons


def tone_map_writes(tone_map):
    writes = []
    for w in range(TONES // 16):
        data = 0
        for j in range(16):
            data |= TONE_MAP_CODE[tone_map[16 * w + j]] << (2 * j)
        writes.append((REG_TONE_MAP + 4 * w, data))
    return writes


def shadow_writes(table, entries=None):
    entries = table.count if entries is None else entries
    writes = [(REG_SHADOW_USERS, table.count), (REG_SHADOW_CFO_SCALE, table.cfo_scale)]
    for u in range(entries):
        ru = table.first[u] | (table.last[u] << 16) | (table.psign[u] << 31)
        writes.append((REG_SHADOW_RU + 4 * u, ru))
    for u in range(entries):
        writes.append((REG_SHADOW_TSCALE + 4 * u, table.tscale[u]))
    for w in range(TONES // 32):
        flags = sum(1 << j for j in range(32) if table.pilot[32 * w + j])
        writes.append((REG_SHADOW_PILOT + 4 * w, flags))
    return writes


# Capture

def unpack_beats(beats):
    """Y[s][a][k] = (I, Q) for symbol s (0 for HE-LTF 1), antenna a and tone k."""
    samples = [[[None] * TONES for _ in range(ANTENNAS)] for _ in range(2)]
    for b, beat in enumerate(beats):
        s, k = divmod(b, TONES)
        for a in range(ANTENNAS):
            i = to_signed(beat >> (32 * a), SAMPLE_BITS)
            q = to_signed(beat >> (32 * a + 16), SAMPLE_BITS)
            samples[s][a][k] = (i, q)
    return samples


def pack_beat(tones):
    """One tone_tdata word from four (I, Q) pairs."""
    word = 0
    for a, (i, q) in enumerate(tones):
        word |= (i & 0xFFFF) << (32 * a)
        word |= (q & 0xFFFF) << (32 * a + 16)
    return word


# Estimation

def used_tones(tone_map, table):
    tones = []
    users = []
    for u in range(table.count):
        for k in range(table.first[u], table.last[u] + 1):
            if tone_map[k] != 0:
                tones.append(k)
                users.append(u)
    return tones, users


def neighbour_taps(tones, users, reach=NEIGHBOUR_REACH):
    """For each position of the used-tone list, the (position, distance) pairs that correct it."""
    count = len(tones)

    def user_at(j):
        return users[j] if 0 <= j < count else None

    taps = []
    for i, (k, u) in enumerate(zip(tones, users)):
        if user_at(i + 1) != u:
            chosen, other = (i + 1, i + 2), u + 1
        elif user_at(i + 2) != u:
            chosen, other = (i + 2, i + 3), u + 1
        elif user_at(i - 1) != u:
            chosen, other = (i - 1, i - 2), u - 1
        elif user_at(i - 2) != u:
            chosen, other = (i - 2, i - 3), u - 1
        else:
            chosen, other = (), None
        taps.append([(j, tones[j] - k) for j in chosen
                     if user_at(j) == other and abs(tones[j] - k) <= reach])
    return taps


def coefficient(eps, distance):
    c = rnd(eps * RECIPROCAL[abs(distance)], 15)
    if distance < 0:
        c = -c
    return sat(c, CFO_BITS)


def negate(value):
    return sat(-value, TONE_SAMPLE_BITS)


def conj_product(first, second):
    re = first[0] * second[0] + first[1] * second[1]
    im = first[0] * second[1] - first[1] * second[0]
    return rnd(re, 9), rnd(im, 9)


@dataclass
class PassResult:
    cfo: list
    timing: list
    conj_sum: list
    pilot_sum: list


def antenna_groups(lanes):
    """Antenna groups in accumulation order: group g holds antennas g*LANES to g*LANES+LANES-1."""
    return [list(range(g, g + lanes)) for g in range(0, ANTENNAS, lanes)]


def run_pass(rounded, tone_map, table, groups, eps, tones, users, taps):
    count = table.count
    conj_sum = [[0, 0] for _ in range(count)]
    pilot_sum = [[0, 0] for _ in range(count)]
    last_pilot = [None] * count

    for pos, (k, u) in enumerate(zip(tones, users)):

        # leakage cancellation
        terms = [(tones[j], coefficient(eps[users[j]], d)) for j, d in taps[pos]]
        stripped = []
        for s in range(2):
            per_antenna = []
            for a in range(ANTENNAS):
                zi, zq = rounded[s][a][k]
                for m, c in terms:
                    yi, yq = rounded[s][a][m]
                    zi -= rnd(c * yi, 15)
                    zq -= rnd(c * yq, 15)
                z = [sat(zi, TONE_SAMPLE_BITS), sat(zq, TONE_SAMPLE_BITS)]

                # Strip L first and then the P-matrix sign, so each negation saturates on its own.
                if tone_map[k] < 0:
                    z = [negate(z[0]), negate(z[1])]
                if s == 1 and table.psign[u]:
                    z = [negate(z[0]), negate(z[1])]
                per_antenna.append(z)
            stripped.append(per_antenna)

        # conjugate and pilot products
        conj = [conj_product(stripped[0][a], stripped[1][a]) for a in range(ANTENNAS)]
        pilot = [(0, 0)] * ANTENNAS
        is_pilot = table.pilot[k]
        if is_pilot and last_pilot[u] is not None:
            earlier = last_pilot[u]
            pilot = []
            for a in range(ANTENNAS):
                p1 = conj_product(earlier[0][a], stripped[0][a])
                p2 = conj_product(earlier[1][a], stripped[1][a])
                pilot.append((p1[0] + p2[0], p1[1] + p2[1]))
        if is_pilot:
            last_pilot[u] = stripped

        # accumulate by antenna group
        for members in groups:
            for acc, products in ((conj_sum[u], conj), (pilot_sum[u], pilot)):
                for part in range(2):
                    group = sum(products[a][part] for a in members)
                    acc[part] = sat(acc[part] + group, ACC_BITS)

    cfo = []
    timing = []
    for u in range(count):
        angle = cordic_angle(conj_sum[u][0], conj_sum[u][1])
        cfo.append(sat(rnd(angle * table.cfo_scale, 16), CFO_BITS))
        angle = cordic_angle(pilot_sum[u][0], pilot_sum[u][1])
        timing.append(sat(rnd(angle * table.tscale[u], 16), TIMING_BITS))
    return PassResult(cfo, timing, conj_sum, pilot_sum)


def estimate(samples, tone_map, table, lanes, reach=NEIGHBOUR_REACH, groups=None):
    """Run the three passes on the captured samples and return the result of every pass.

    A smaller reach shows what a case gains from its farthest neighbour tones, and groups other
    than those of the specification show which accumulation orders a case tells apart.
    """
    if lanes not in (1, 2, 4):
        raise ValueError(f"LANES must be 1, 2 or 4, not {lanes}")
    groups = groups or antenna_groups(lanes)
    rounded = [[[(sat(rnd(i, 4), TONE_SAMPLE_BITS), sat(rnd(q, 4), TONE_SAMPLE_BITS))
                 for i, q in antenna] for antenna in symbol] for symbol in samples]
    tones, users = used_tones(tone_map, table)
    taps = neighbour_taps(tones, users, reach)

    results = []
    eps = [0] * table.count
    for _ in range(PASSES):
        result = run_pass(rounded, tone_map, table, groups, eps, tones, users, taps)
        results.append(result)
        eps = result.cfo
    return results


# Case files

CASE_WORDS = 4096
WRITES_BASE = 1
MAX_WRITES = 255
BEATS_BASE = 256
RESULTS_BASE = BEATS_BASE + BEATS
FLAG_PPDU_FAILS = 1
FLAG_COMMIT_REFUSED = 2


@dataclass
class CaseFile:
    lanes: int
    writes: list
    beats: list
    flags: int = 0
    results: list = field(default_factory=list)

    def words(self):
        if len(self.writes) > MAX_WRITES:
            raise ValueError(f"{len(self.writes)} configuration writes, at most {MAX_WRITES}")
        words = [0] * CASE_WORDS
        words[0] = len(self.results) | (self.lanes << 8) | (len(self.writes) << 16) | (self.flags << 32)
        for n, (address, data) in enumerate(self.writes):
            words[WRITES_BASE + n] = (address << 32) | data
        for b, beat in enumerate(self.beats):
            words[BEATS_BASE + b] = beat
        for u, (cfo, timing) in enumerate(self.results):
            words[RESULTS_BASE + u] = (cfo & 0xFFFF) | ((timing & 0xFFF) << 16)
        return words

    def text(self):
        return "".join(f"{word:032x}\n" for word in self.words())

    @classmethod
    def parse(cls, text):
        words = [int(line, 16) for line in text.split()]
        if len(words) != CASE_WORDS:
            raise ValueError(f"{len(words)} words, expected {CASE_WORDS}")
        header = words[0]
        count = header & 0x3F
        lanes = (header >> 8) & 7
        write_count = (header >> 16) & 0xFFFF
        flags = (header >> 32) & 0xFFFF
        writes = [((w >> 32) & 0xFFF, w & 0xFFFFFFFF)
                  for w in words[WRITES_BASE:WRITES_BASE + write_count]]
        beats = words[BEATS_BASE:BEATS_BASE + BEATS]
        results = [(to_signed(w, CFO_BITS), to_signed(w >> 16, TIMING_BITS))
                   for w in words[RESULTS_BASE:RESULTS_BASE + count]]
        return cls(lanes, writes, beats, flags, results)


@dataclass
class Outcome:
    accepted: bool
    reasons: list
    passes: list
    flags: int
    results: list


def run_case(writes, beats, lanes, configuration=None):
    """Apply the writes, commit, and run one PPDU; a fresh configuration stands for a core after reset."""
    configuration = configuration or Configuration()
    for address, data in writes:
        if not configuration.write(address, data):
            raise ValueError(f"write to 0x{address:03x} has no register")
    reasons = configuration.commit()

    flags = FLAG_COMMIT_REFUSED if reasons else 0
    if configuration.active is None or not configuration.map_valid:
        return Outcome(not reasons, reasons, [], flags | FLAG_PPDU_FAILS, [])

    table = configuration.active
    passes = estimate(unpack_beats(beats), configuration.tone_map, table, lanes)
    results = list(zip(passes[-1].cfo, passes[-1].timing))
    return Outcome(not reasons, reasons, passes, flags, results)


# Command line

def print_tables():
    print("A[0..15]: " + ", ".join(str(v) for v in ARCTAN))
    print("R[1..63]: " + ", ".join(str(v) for v in RECIPROCAL[1:]))


def check_files(paths, verbose):
    failures = 0
    for path in paths:
        with open(path) as handle:
            case = CaseFile.parse(handle.read())
        outcome = run_case(case.writes, case.beats, case.lanes)
        state = "refused" if outcome.reasons else "accepted"
        good = outcome.flags == case.flags and outcome.results == case.results
        failures += not good
        print(f"{path}: commit {state}, {len(outcome.results)} users, LANES {case.lanes}: "
              f"{'match' if good else 'MISMATCH'}")
        for reason in outcome.reasons:
            print(f"  refused: {reason}")
        if verbose:
            for u in range(len(outcome.results)):
                per_pass = "  ".join(f"{p.cfo[u]:6d} {p.timing[u]:5d}" for p in outcome.passes)
                print(f"  user {u:2d}: {per_pass}")
    return failures


def main(argv=None):
    parser = argparse.ArgumentParser(description="Anianiau-CFO reference model")
    commands = parser.add_subparsers(dest="command", required=True)
    commands.add_parser("tables", help="print the CORDIC angle table A and the reciprocal table R")
    check = commands.add_parser("check", help="recompute case files and compare their expected results")
    check.add_argument("files", nargs="+")
    check.add_argument("--verbose", action="store_true", help="print every pass (CFO, timing)")
    args = parser.parse_args(argv)

    if args.command == "tables":
        print_tables()
        return 0
    return 1 if check_files(args.files, args.verbose) else 0


if __name__ == "__main__":
    sys.exit(main())
