#!/usr/bin/env python3
"""Netlists for the comparison of sizing case 1, and the tables of both cases."""

import argparse
import re
import sys
from pathlib import Path

SETUP_GUARD = 2.0
HOLD_GUARD = 6.0
KINDS = ["sdfh", "nand", "nor", "inv", "aoi", "oai", "xor", "buf"]


def netlist(arguments):
    """A copy without the scan outputs, with each spare flop named as the register it stands for."""
    names = {}
    if arguments.registers:
        for line in Path(arguments.registers).read_text().splitlines():
            spare, register = line.split()
            names[spare] = register
    text = Path(arguments.input).read_text()
    # The reference ties scan_out low and the layout drives it from the chains,
    # so the port goes and its drivers are left on nets of their own
    text = re.sub(r"^\s*output\s+\[15:0\]\s+scan_out;\n", "", text, flags=re.M)
    text = re.sub(r"^\s*assign\s+scan_out\[\d+\]\s*=.*;\n", "", text, flags=re.M)
    text = re.sub(r",\s*scan_out(\s*\))", r"\1", text, count=1)
    text = re.sub(r"^(\s*)scan_out,\n", "", text, count=1, flags=re.M)
    text, ends = re.subn(r"\.(\w+)\(scan_out\[(\d+)\]\)", r".\1(sizing_unused_chain_end_\2)", text)
    declarations = "".join(" wire sizing_unused_chain_end_%d;\n" % bit for bit in range(ends))
    text = re.sub(r"^(\s*wire\s)", declarations.replace("\\", "\\\\") + r"\1", text, count=1, flags=re.M)
    for spare, register in names.items():
        text, count = re.subn(r"(\s)%s(\s*\()" % re.escape(spare), r"\1\\%s \2" % register.replace("\\", "\\\\"), text)
        if count != 1:
            sys.exit("spare_sizing: spare %s found %d times in %s" % (spare, count, arguments.input))
    if "scan_out" in text:
        sys.exit("spare_sizing: scan_out is still named in %s" % arguments.input)
    Path(arguments.output).write_text(text)


def rows(path):
    with open(path) as handle:
        return [line.rstrip("\n").split("\t") for line in handle if line.strip() and not line.startswith("#")]


def table(header, body):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *body)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(line, widths)).rstrip() for line in body]
    return lines + [rule, ""]


def code(name):
    """A netlist name as inline literal text, since a trailing underscore would make a link."""
    return "``%s``" % name


def slack(text):
    return None if text == "none" else float(text)


def case_tables(folder, case, reach):
    lines = []
    mapping = rows(folder / ("%s.map.tsv" % case))
    setup = {row[0]: row for row in rows(folder / ("%s.nets.SS.tsv" % case))}
    hold = {row[0]: row for row in rows(folder / ("%s.nets.FF.tsv" % case))}
    if set(setup) != set(hold):
        sys.exit("spare_sizing: the corners of %s list different nets" % case)
    counts = {kind: 0 for kind in KINDS}
    beyond = {kind: 0 for kind in KINDS}
    farthest = {kind: 0.0 for kind in KINDS}
    for gate, kind, spare, x, y, distance, within in mapping:
        counts[kind] += 1
        farthest[kind] = max(farthest[kind], float(distance))
        if within != "yes":
            beyond[kind] += 1
    used = [kind for kind in KINDS if counts[kind]]
    lines += table(["kind", "gates", "beyond %s um" % reach, "farthest (um)"],
                   [[kind, counts[kind], beyond[kind], "%.1f" % farthest[kind]] for kind in used])
    lines += table(["gate", "kind", "spare", "distance (um)"],
                   [[code(gate), kind, code(spare), distance + ("" if within == "yes" else " (beyond)")]
                    for gate, kind, spare, x, y, distance, within in mapping])
    misses = []
    worst = {"setup": None, "hold": None}
    body = []
    for net in setup:
        name, pins, length, setup_slack = setup[net]
        hold_slack = hold[net][3]
        for check, value, guard in (("setup", slack(setup_slack), SETUP_GUARD), ("hold", slack(hold_slack), HOLD_GUARD)):
            if value is None:
                continue
            if value < guard:
                misses.append(net)
            if worst[check] is None or value < worst[check][1]:
                worst[check] = (net, value, float(length))
        body.append([code(net), pins, length, setup_slack, hold_slack])
    lines += table(["net", "pins", "length (um)", "setup SS (ps)", "hold FF (ps)"], body)
    before = {row[0]: row[1] for row in rows(folder / ("%s.before.SS.tsv" % case))}
    before_hold = {row[0]: row[1] for row in rows(folder / ("%s.before.FF.tsv" % case))}
    lines += table(["cut pin", "setup SS before (ps)", "hold FF before (ps)"],
                   [[code(pin), before[pin], before_hold[pin]] for pin in before])
    total = sum(counts.values())
    summary = "%s: %d gates (%s), %d beyond %s um; %d nets, %d under a guard; worst setup %s (%.1f um) %.1f ps, worst hold %s (%.1f um) %.1f ps" % (
        case, total, ", ".join("%s %d" % (kind, counts[kind]) for kind in used), sum(beyond.values()), reach,
        len(setup), len(set(misses)), worst["setup"][0], worst["setup"][2], worst["setup"][1],
        worst["hold"][0], worst["hold"][2], worst["hold"][1])
    return lines, summary


def verdict(compare, proved, differs):
    """The comparison's exit status and its verdict in words, found by the texts of the verdict lines."""
    if not proved or not differs:
        sys.exit("spare_sizing: no text given for a verdict line")
    status_file = compare / "status"
    output = compare / "compare.log"
    if not status_file.exists() or not output.exists():
        return "comparison: not run"
    status = int(status_file.read_text().strip())
    outcomes = ((proved, "proved equivalent"), (differs, "not equivalent"))
    words = [word for line in output.read_text().splitlines() for text, word in outcomes if text in line]
    if not words:
        return "comparison: exit %d with no verdict line" % status
    return "comparison: exit %d, %s" % (status, words[-1])


def tables(arguments):
    folder = Path(arguments.folder)
    lines = [".. generated by scripts/spare_sizing.py (%s), do not edit" % arguments.command_line, "",
             arguments.title, "=" * len(arguments.title), ""]
    summaries = []
    for entry in arguments.case:
        case, title, reach = entry.split(":")
        lines += [title, "-" * len(title), ""]
        case_lines, summary = case_tables(folder, case, int(reach))
        lines += case_lines
        summaries.append(summary)
        flops = folder / ("%s.flops.tsv" % case)
        if flops.exists():
            lines += table(["flop", "placed before, in the chain", "leaf"],
                           [[code(name) for name in row] for row in rows(flops)])
    comparison = verdict(Path(arguments.compare), arguments.proved, arguments.differs)
    summaries.append(comparison)
    lines += ["%s" % line for line in summaries] + [""]
    Path(arguments.output).write_text("\n".join(lines))
    print("\n".join(summaries))
    if comparison != "comparison: exit 0, proved equivalent":
        sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("netlist")
    command.add_argument("--registers")
    command.add_argument("input")
    command.add_argument("output")
    command.set_defaults(run=netlist)
    command = commands.add_parser("tables")
    command.add_argument("--folder", required=True)
    command.add_argument("--compare", required=True)
    command.add_argument("--proved", required=True, help="text of the verdict line on a proof")
    command.add_argument("--differs", required=True, help="text of the verdict line on a difference")
    command.add_argument("--output", required=True)
    command.add_argument("--case", action="append", help="FILE_PREFIX:TITLE:REACH, in the order of the tables",
                         default=None)
    command.add_argument("--title", default="Spare sizing tables")
    command.add_argument("--command-line", default="make spare-sizing DESIGN=anianiau_cfo_spare")
    command.set_defaults(run=tables)
    arguments = parser.parse_args()
    if arguments.command == "tables" and not arguments.case:
        arguments.case = ["case1:Case 1:50", "case2:Case 2:18"]
    arguments.run(arguments)


if __name__ == "__main__":
    main()
