#!/usr/bin/env python3
"""Per-PPDU cycle table of the netlist workload, from the cycle probe's and the testbench's lines."""

import argparse
import re
import sys

LOOP_LIMIT = 32
DEADLINE_LIMIT = 13440
PERIOD_NS = 0.893

SWAP = re.compile(r"PROBE swap: PPDU (\d+) pass (\d+), read at cycle (\d+), "
                  r"swap at cycle (\d+), turnaround (\d+)$")
FINAL = re.compile(r"PROBE final: PPDU (\d+) pass (\d+), read at cycle (\d+), "
                   r"output set at cycle (\d+), (\d+) cycles$")
PPDU = re.compile(r"PROBE PPDU (\d+): start (\d+), last beat (\d+), est_last (\d+), users (\d+), "
                  r"swaps (\d+), turnaround (-?\d+) (-?\d+), final (-?\d+), worst (\d+), "
                  r"deadline (\d+), ready low (\d+)$")
END = re.compile(r"PROBE end: (\d+) PPDUs started, (\d+) closed, (\d+) faults$")
PROBE_FAULT = re.compile(r"PROBE FAIL: .*$")
BENCH = re.compile(r"workload (.+): latency (\d+) cycles, loop turnaround (\d+) cycles$")


def parse(lines, errors):
    ppdus = {}
    order = []
    end = None
    last_closed = None

    def ppdu(number):
        if number not in ppdus:
            ppdus[number] = {"swaps": [], "final": [], "close": None, "bench": None}
            order.append(number)
        return ppdus[number]

    for number, line in enumerate(lines, 1):
        line = line.rstrip("\n")
        if line.startswith("PROBE"):
            if match := SWAP.match(line):
                ppdu(int(match[1]))["swaps"].append((int(match[2]), int(match[5])))
            elif match := FINAL.match(line):
                ppdu(int(match[1]))["final"].append((int(match[2]), int(match[5])))
            elif match := PPDU.match(line):
                entry = ppdu(int(match[1]))
                if entry["close"] is not None:
                    errors.append(f"PPDU {match[1]} closed twice")
                entry["close"] = {"start": int(match[2]), "last_beat": int(match[3]),
                                  "est_last": int(match[4]), "users": int(match[5]),
                                  "swaps": int(match[6]), "worst": int(match[10]),
                                  "deadline": int(match[11]), "ready_low": int(match[12])}
                last_closed = int(match[1])
            elif match := END.match(line):
                end = tuple(int(value) for value in match.groups())
            elif PROBE_FAULT.match(line):
                errors.append(f"probe: {line[len('PROBE FAIL: '):]}")
            else:
                errors.append(f"line {number}: unparsed probe line: {line}")
        elif line.startswith("workload "):
            match = BENCH.match(line)
            if not match:
                errors.append(f"line {number}: unparsed testbench line: {line}")
            elif last_closed is None or ppdus[last_closed]["bench"] is not None:
                errors.append(f"line {number}: testbench line with no PPDU closed before it")
            else:
                ppdus[last_closed]["bench"] = {"label": match[1], "latency": int(match[2]),
                                               "loop_worst": int(match[3])}
    return ppdus, order, end


def check(ppdus, order, end, errors):
    if end is None:
        errors.append("no probe end line")
    else:
        started, closed, faults = end
        if started == 0 or started != closed or closed != len(order):
            errors.append(f"{started} PPDUs started, {closed} closed, {len(order)} in the lines")
        if faults:
            errors.append(f"{faults} probe faults")

    # The testbench reads the figures of every PPDU of the workload except the last
    for position, number in enumerate(order):
        entry = ppdus[number]
        label = f"PPDU {number}"
        if entry["close"] is None:
            errors.append(f"{label}: no closing line")
            continue
        passes = [pass_number for pass_number, _ in entry["swaps"]]
        if passes != [1, 2] or entry["close"]["swaps"] != 2:
            errors.append(f"{label}: swaps after passes {passes}, probe counted "
                          f"{entry['close']['swaps']}, expected exactly 2")
        if [pass_number for pass_number, _ in entry["final"]] != [3]:
            errors.append(f"{label}: output set loads after passes {entry['final']}")
        for pass_number, cycles in entry["swaps"]:
            if cycles > LOOP_LIMIT:
                errors.append(f"{label}: turnaround after pass {pass_number} of {cycles} "
                              f"cycles, over {LOOP_LIMIT}")
        worst = max((cycles for _, cycles in entry["swaps"]), default=0)
        if worst != entry["close"]["worst"]:
            errors.append(f"{label}: worst {entry['close']['worst']} against swaps {worst}")
        close = entry["close"]
        if close["deadline"] != close["est_last"] - close["last_beat"]:
            errors.append(f"{label}: deadline {close['deadline']} against its cycles")
        if entry["close"]["deadline"] > DEADLINE_LIMIT:
            errors.append(f"{label}: deadline {entry['close']['deadline']} cycles, "
                          f"over {DEADLINE_LIMIT}")
        bench = entry["bench"]
        if bench is None:
            if position != len(order) - 1:
                errors.append(f"{label}: no testbench line")
            continue
        if bench["loop_worst"] != worst:
            errors.append(f"{label} ({bench['label']}): probe worst {worst}, "
                          f"LOOP_WORST {bench['loop_worst']}")
        if bench["latency"] != entry["close"]["deadline"]:
            errors.append(f"{label} ({bench['label']}): probe deadline "
                          f"{entry['close']['deadline']}, testbench {bench['latency']}")


def table(ppdus, order):
    header = ("PPDU", "testbench label", "users", "idle", "pass 1", "pass 2", "pass 3*",
              "LOOP_WORST", "deadline", "us", "margin", "ready low")
    rows = []
    previous = None
    for number in order:
        entry = ppdus[number]
        close = entry["close"] or {}
        swaps = dict(entry["swaps"])
        final = dict(entry["final"])
        bench = entry["bench"]
        deadline = close.get("deadline")
        idle = "-"
        if previous and close:
            idle = str(close["start"] - previous["est_last"])
        previous = close
        rows.append((
            str(number),
            bench["label"] if bench else "not read",
            str(close.get("users", "-")),
            idle,
            str(swaps.get(1, "-")),
            str(swaps.get(2, "-")),
            str(final.get(3, "-")),
            str(bench["loop_worst"]) if bench else "not read",
            str(deadline) if deadline is not None else "-",
            f"{deadline * PERIOD_NS / 1000:.3f}" if deadline is not None else "-",
            str(DEADLINE_LIMIT - deadline) if deadline is not None else "-",
            str(close.get("ready_low", "-")),
        ))
    widths = [max(len(row[i]) for row in rows + [header]) for i in range(len(header))]
    lines = ["  ".join(cell.ljust(width) if i == 1 else cell.rjust(width)
                       for i, (cell, width) in enumerate(zip(row, widths)))
             for row in [header] + rows]
    lines.append("")
    lines.append("idle: cycles from the est_last of the PPDU before to ctl_ppdu_start")
    lines.append(f"pass 1, pass 2: loop turnaround in cycles, limit {LOOP_LIMIT}")
    lines.append("pass 3*: last read of pass 3 to the output set load, not a loop turnaround")
    lines.append(f"deadline: last beat to est_last in cycles, limit {DEADLINE_LIMIT}; "
                 f"us at {PERIOD_NS * 1000:.0f} ps")
    lines.append("ready low: cycles of the burst with est_valid high and est_ready low")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--log", required=True, help="simulation log of the workload")
    parser.add_argument("--table", required=True, help="table to write")
    args = parser.parse_args()

    errors = []
    try:
        with open(args.log) as handle:
            lines = handle.readlines()
    except OSError as error:
        print(f"workload cycles: FAIL, {error}")
        return 1
    ppdus, order, end = parse(lines, errors)
    check(ppdus, order, end, errors)

    text = table(ppdus, order)
    with open(args.table, "w") as handle:
        handle.write(text)
    sys.stdout.write(text)
    for error in errors:
        print(f"WORKLOAD FAIL: {error}")
    if errors:
        print(f"workload cycles: FAIL, {len(errors)} errors")
        return 1
    worst_loop = max(cycles for number in order for _, cycles in ppdus[number]["swaps"])
    worst_deadline = max(ppdus[number]["close"]["deadline"] for number in order)
    print(f"workload cycles: pass, {len(order)} PPDUs, worst turnaround {worst_loop} of "
          f"{LOOP_LIMIT}, worst deadline {worst_deadline} of {DEADLINE_LIMIT} cycles")
    return 0


if __name__ == "__main__":
    sys.exit(main())
