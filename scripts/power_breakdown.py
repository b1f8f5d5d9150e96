#!/usr/bin/env python3
"""Power of a sign-off run by part, by unit and by always-clocked register group."""

import argparse
import gzip
import json
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

FLOP = re.compile(r"^(DFF|SDF|ASYNC)")
GATE = re.compile(r"^ICG")
TIE = re.compile(r"^TIE")
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
CLOCK_NAME = re.compile(r"^clkbuf_|^clkload|_clkbuf|^clk_cfg_delay_buffer")
TOLERANCE_MW = 0.005


class Failure(Exception):
    pass


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise Failure(f"{where}: '{text}' is not a number")
    if not math.isfinite(value):
        raise Failure(f"{where}: '{text}' is not a finite number")
    return value


# sign-off tables

def read_instances(path):
    rows = []
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        expected = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
        if header != expected:
            raise Failure(f"{path}:1: header is {header}, expected {expected}")
        for line_number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            where = f"{path}:{line_number}"
            if len(fields) != 6 or not fields[0] or not fields[1]:
                raise Failure(f"{where}: expected 6 fields, got {len(fields)}: {line.strip()!r}")
            internal, switching, leakage, total = (number(field, where) for field in fields[2:])
            if abs(internal + switching + leakage - total) > 1e-9 + 1e-6 * abs(total):
                raise Failure(f"{where}: total {total} is not the sum of its parts")
            rows.append((fields[0], fields[1], internal, switching, leakage, total))
    if not rows:
        raise Failure(f"{path}: no rows")
    return rows


ACTIVITY = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')


def read_activity(path):
    activity = {}
    with open(path) as annotation:
        for line_number, line in enumerate(annotation, 1):
            line = line.rstrip("\n")
            if not line.startswith('set "::so::activity('):
                continue
            match = ACTIVITY.match(line)
            if not match:
                raise Failure(f"{path}:{line_number}: cannot read {line!r}")
            name = re.sub(r"\\(.)", r"\1", match.group(1))
            where = f"{path}:{line_number}"
            activity[name] = (number(match.group(2), where), number(match.group(3), where))
    if not activity:
        raise Failure(f"{path}: no activity")
    return activity


def power_figures(path):
    report = json.load(open(path))
    try:
        figures = report["checks"]["power"]["figures"]
        return {name: figures[name]["value"] for name in ("power_mw", "macro_power_mw", "workload_ns")}
    except (KeyError, TypeError) as missing:
        raise Failure(f"{path}: the power check has no figure {missing}")


# Liberty: pin directions and clock pins

def library_paths(power_tcl):
    text = open(power_tcl).read()
    match = re.search(r"set ::so::libs \[list (.*?)\]\n", text)
    if not match:
        raise Failure(f"{power_tcl}: no list of libraries")
    return re.findall(r'"([^"]+)"', match.group(1))


def read_libraries(paths):
    outputs, clocks, macros = defaultdict(set), defaultdict(set), set()
    cell_line = re.compile(r"^\s*cell\s*\(\s*\"?([^\s\")]+)")
    pin_line = re.compile(r"^\s*(?:pin|bus)\s*\(\s*\"?([^\s\")]+)")
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as library:
            for line in library:
                found = cell_line.match(line)
                if found:
                    cell, pin = found.group(1), None
                    if Path(path).name.startswith("macro"):
                        macros.add(cell)
                    continue
                found = pin_line.match(line)
                if found:
                    pin = found.group(1)
                    continue
                if cell and pin and "direction" in line and "output" in line:
                    outputs[cell].add(pin)
                elif cell and pin and re.match(r"^\s*clock\s*:\s*true", line):
                    clocks[cell].add(pin)
    if not outputs:
        raise Failure("no output pins in the libraries")
    return outputs, clocks, macros


# netlist connectivity

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+)|(\[\d+(?::\d+)?\])|(//[^\n]*|/\*.*?\*/)|([(){},.;=])|(\S)", re.S)


def tokens(text):
    for match in TOKEN.finditer(text):
        escaped, plain, constant, index, comment, mark, other = match.groups()
        if comment:
            continue
        if other:
            raise Failure(f"netlist: unexpected '{other}' at offset {match.start()}")
        yield escaped or plain or constant or index or mark


def statements(text):
    statement = []
    for token in tokens(text):
        if token == ";":
            yield statement
            statement = []
        elif token.startswith("[") and ":" not in token and statement and statement[-1] not in "(){},.=" and not statement[-1].startswith("["):
            statement[-1] += token
        else:
            statement.append(token)


def expression_nets(words):
    return [word for word in words if word not in "{},()" and "'" not in word]


def read_verilog(path):
    ports, instances, aliases = {}, {}, {}
    for statement in statements(open(path).read()):
        if not statement or statement[0] in ("module", "wire", "endmodule"):
            continue
        head = statement[0]
        if head in ("input", "output", "inout"):
            words = statement[1:]
            width = None
            if words and words[0].startswith("["):
                high, low = map(int, words[0][1:-1].split(":"))
                width = range(min(high, low), max(high, low) + 1)
                words = words[1:]
            for name in (word for word in words if word != ","):
                for bit in ([name] if width is None else [f"{name}[{index}]" for index in width]):
                    ports[bit] = head
            continue
        if head == "assign":
            equals = statement.index("=")
            left, right = expression_nets(statement[1:equals]), expression_nets(statement[equals + 1:])
            for target, source in zip(left, right):
                aliases[target] = source
            continue
        cell, name = statement[0], statement[1]
        pins, position = {}, 3
        if statement[2] != "(":
            raise Failure(f"netlist: cannot read instance {name} of {cell}")
        while position < len(statement) and statement[position] == ".":
            pin = statement[position + 1]
            depth, start = 0, position + 2
            for end in range(start, len(statement)):
                depth += {"(": 1, ")": -1}.get(statement[end], 0)
                if depth == 0:
                    break
            pins[pin] = expression_nets(statement[start + 1:end])
            position = end + 1
            if position < len(statement) and statement[position] == ",":
                position += 1
        instances[name] = (cell, pins)
    if not instances:
        raise Failure(f"{path}: no instances")
    return ports, instances, aliases


def read_def(path):
    ports, instances, aliases = {}, {}, {}
    text = open(path).read()
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    pins = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    if not (components and nets and pins):
        raise Failure(f"{path}: no COMPONENTS, PINS or NETS section")
    unescape = lambda name: re.sub(r"\\(.)", r"\1", name)
    for name, cell in re.findall(r"^\s*-\s+(\S+)\s+(\S+)", components.group(1), re.M):
        instances[unescape(name)] = (cell, {})
    for name, direction in re.findall(r"-\s+\S+\s+\+\s+NET\s+(\S+).*?\+\s+DIRECTION\s+(\w+)", pins.group(1), re.S):
        ports[unescape(name)] = direction.lower()
    for entry in nets.group(1).split(";"):
        head = re.match(r"\s*-\s+(\S+)", entry)
        if not head:
            continue
        net = unescape(head.group(1))
        for owner, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.split("+")[0]):
            if owner == "PIN":
                continue
            if unescape(owner) not in instances:
                raise Failure(f"{path}: net {net} names an unknown component {owner}")
            bus = re.match(r"(.+)\[(\d+)\]$", pin)
            instances[unescape(owner)][1].setdefault(bus.group(1) if bus else pin, []).append(net)
    return ports, instances, aliases


# clock network

class Connectivity:
    def __init__(self, ports, instances, aliases, outputs):
        self.instances = instances
        self.outputs = outputs
        self.driver, self.loads = {}, defaultdict(list)
        for port, direction in ports.items():
            if direction == "input":
                self.driver[port] = ("port", port)
        for target, source in aliases.items():
            self.driver[target] = ("alias", source)
            self.loads[source].append(("alias", target))
        for name, (cell, pins) in instances.items():
            if cell not in outputs and not pins:
                continue
            if cell not in outputs:
                raise Failure(f"netlist: cell {cell} of {name} is in none of the power check's libraries")
            for pin, nets in pins.items():
                for net in nets:
                    if pin in outputs[cell]:
                        if net in self.driver:
                            raise Failure(f"netlist: net {net} has two drivers")
                        self.driver[net] = (name, pin)
                    else:
                        self.loads[net].append((name, pin))

    def inputs(self, name):
        cell, pins = self.instances[name]
        return [(pin, nets) for pin, nets in pins.items() if pin not in self.outputs[cell]]

    def repeater(self, name):
        cell, pins = self.instances[name]
        inputs = self.inputs(name)
        outputs = [pin for pin in pins if pin in self.outputs[cell]]
        return (len(inputs) == 1 and len(inputs[0][1]) == 1 and len(outputs) == 1
                and not FLOP.match(cell) and not GATE.match(cell))


def trace_clocks(network, clock_pins):
    """Source of every clock pin: the port at the root, the gate in between (if any), and the repeaters."""
    tree, memo = set(), {}

    def source(net):
        path = []
        while net not in memo:
            path.append(net)
            kind, pin = network.driver.get(net, (None, None))
            if kind is None:
                result = ("undriven", None)
                break
            if kind == "port":
                result = (pin, None)
                break
            if kind == "alias":
                net = pin
                continue
            cell = network.instances[kind][0]
            if GATE.match(cell):
                above = next((nets[0] for pin, nets in network.inputs(kind) if pin in clock_pins[cell] and nets), None)
                root = source(above)[0] if above else "undriven"
                result = (root, kind)
                break
            if TIE.match(cell):
                result = ("tied", None)
                break
            if network.repeater(kind):
                tree.add(kind)
                net = network.inputs(kind)[0][1][0]
                continue
            result = (f"logic {cell}", None)
            break
        else:
            result = memo[net]
        for visited in path:
            memo[visited] = result
        return result

    sinks = {}
    for name, (cell, pins) in network.instances.items():
        for pin in clock_pins.get(cell, ()):
            for net in pins.get(pin, []):
                sinks[name] = source(net)

    # dummy loads and branches that end in no clock pin
    clock_nets = {net for net, result in memo.items() if network.driver.get(result[0], ("",))[0] == "port"}
    pending = list(clock_nets)
    while pending:
        net = pending.pop()
        for load, _ in network.loads.get(net, []):
            if load != "alias" and load not in tree and network.repeater(load):
                tree.add(load)
                cell, pins = network.instances[load]
                pending.extend(net for pin, nets in pins.items() if pin in network.outputs[cell] for net in nets)
    return sinks, tree


# units

def name_unit(name):
    parts = name.split(".")
    if len(parts) == 1:
        return None
    if parts[0] == "u_datapath" and len(parts) > 2:
        return ".".join(parts[:2])
    return parts[0]


def assign_units(names, network):
    """Units by name, and for the layout's flat names by the units of the cells they drive."""
    unit = {name: name_unit(name) for name in names}
    flat = [name for name, found in unit.items() if found is None]
    loads_of = {}
    for name in flat:
        cell, pins = network.instances.get(name, (None, {}))
        driven = [net for pin, nets in pins.items() if cell and pin in network.outputs[cell] for net in nets]
        loads_of[name] = [load for net in driven for load, _ in network.loads.get(net, [])]
        if any(net in network.driver and network.driver[net][0] == "port" for net in driven):
            loads_of[name].append("ports")
    unit["ports"] = "top level"
    changed = True
    while changed:
        changed = False
        for name in flat:
            if unit[name] is not None:
                continue
            found = {unit.get(load, "shared") if load != "alias" else "shared" for load in loads_of[name]}
            if None in found or not found:
                continue
            unit[name] = found.pop() if len(found) == 1 else "shared"
            changed = True
    for name in flat:
        if unit[name] is None or not loads_of[name]:
            unit[name] = "spare cells" if name.startswith("spare_") else unit[name] or "shared"
    del unit["ports"]
    return unit


def register_group(name):
    base = re.sub(r"\$_[A-Z0-9_]+_$", "", name)
    stripped = re.sub(r"\[\d+\]$", "", base)
    return stripped + "[*]" if stripped != base else stripped


# tables

def table(header, rows):
    columns = list(zip(header, *rows)) if rows else [[title] for title in header]
    widths = [max(len(str(value)) for value in column) for column in columns]
    rule = "  ".join("=" * width for width in widths)
    line = lambda values: "  ".join(str(value).ljust(width) for value, width in zip(values, widths)).rstrip()
    return "\n".join([rule, line(header), rule] + [line(row) for row in rows] + [rule])


def mw(watts, digits=2):
    return f"{watts * 1e3:.{digits}f}"


def uw(watts):
    return f"{watts * 1e6:.2f}"


def share(rate):
    return f"{100 * rate:.2f} %"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("signoff", type=Path, help="sign-off folder of one level, e.g. build/signoff/anianiau_cfo_eco2")
    parser.add_argument("--netlist", type=Path, help="Verilog netlist or DEF of the final layout (default: the folder's layout/final.v)")
    parser.add_argument("--top", type=int, default=30, help="register groups to list")
    parser.add_argument("--ranking", type=Path, help="also write every always-clocked group to this plain-text file")
    arguments = parser.parse_args()
    try:
        print(report(arguments))
    except (Failure, OSError) as error:
        print(f"power_breakdown: FAIL, {error}", file=sys.stderr)
        return 1
    return 0


def report(arguments):
    folder = arguments.signoff
    figures = power_figures(folder / "report.json")
    rows = read_instances(folder / "power" / "instances.tsv")
    activity = read_activity(folder / "activity" / "activity.tcl")
    outputs, clock_pins, macro_cells = read_libraries(library_paths(folder / "power" / "power.tcl"))

    netlist = arguments.netlist or folder / "layout" / "final.v"
    ports, instances, aliases = (read_def if netlist.suffix == ".def" else read_verilog)(netlist)
    network = Connectivity(ports, instances, aliases, outputs)
    names = {row[0] for row in rows}
    missing = names - set(instances) - {row[0] for row in rows if PHYSICAL.match(row[1])}
    if missing:
        raise Failure(f"{len(missing)} instances of the power table are not in {netlist}, e.g. {sorted(missing)[0]}")
    sinks, tree = trace_clocks(network, clock_pins)

    # clock roots and their periods
    roots = sorted({root for root, _ in sinks.values() if root in ports})
    period = {}
    for root in roots:
        if root not in activity or activity[root][0] <= 0:
            raise Failure(f"clock {root} has no activity")
        period[root] = 2.0 / activity[root][0]

    # parts
    part_of, flops = {}, []
    for name, cell, *_ in rows:
        if PHYSICAL.match(cell):
            part = "physical"
        elif cell in macro_cells:
            part = "macro"
        elif FLOP.match(cell):
            part = "flops"
            flops.append(name)
        elif GATE.match(cell):
            part = "gates"
        elif name in tree:
            part = "clock"
        else:
            part = "combinational"
        part_of[name] = part

    always = {name for name in flops if sinks.get(name, ("", "x"))[1] is None and sinks[name][0] in period}
    clocked = [name for name in flops if sinks.get(name, ("",))[0] in period]
    held = [name for name in flops if sinks.get(name, ("",))[0] == "tied"]
    strange = sorted({sinks[name][0] for name in flops if name in sinks and sinks[name][0] not in period and sinks[name][0] != "tied"})
    unclocked = [name for name in flops if name not in sinks]
    if strange or unclocked:
        raise Failure(f"flop clocks that trace to neither a port, a gate nor a tie: {strange or unclocked[:3]}")

    open_share = {}
    for name in clocked:
        gate = sinks[name][1]
        if gate and gate not in open_share:
            cell, pins = instances[gate]
            output = [net for pin, nets in pins.items() if pin in outputs[cell] for net in nets]
            rate = activity.get(f"{gate}.{network.driver[output[0]][1]}") if output else None
            if rate is None:
                raise Failure(f"clock gate {gate} has no output activity")
            open_share[gate] = rate[0] * period[sinks[name][0]] / 2.0
    mostly_open = [name for name in clocked if sinks[name][1] and open_share[sinks[name][1]] >= 0.5]

    totals = defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    dynamic = {}
    for name, cell, internal, switching, leakage, total in rows:
        part = part_of[name]
        entry = totals[part]
        entry[0] += 1
        entry[1] += internal
        entry[2] += switching
        entry[3] += leakage
        dynamic[name] = internal + switching
    macro_rows_w = sum(totals["macro"][1:])
    allowance_w = figures["macro_power_mw"] * 1e-3 - macro_rows_w
    logic_leakage_w = sum(totals[part][3] for part in ("flops", "gates", "clock", "combinational"))
    always_w = sum(dynamic[name] for name in always)
    mostly_open_w = sum(dynamic[name] for name in mostly_open)
    grand_w = allowance_w + macro_rows_w + sum(sum(totals[part][1:]) for part in totals if part != "macro")
    if abs(grand_w * 1e3 - figures["power_mw"]) > TOLERANCE_MW:
        raise Failure(f"the parts add up to {grand_w * 1e3:.3f} mW, and report.json gives {figures['power_mw']:.3f} mW")
    if allowance_w < 0:
        raise Failure(f"the macro rows ({macro_rows_w * 1e3:.3f} mW) exceed report.json's macro figure")

    out = [".. Generated by scripts/power_breakdown.py from the sign-off folder " + str(folder) + "; do not edit.", ""]
    clock_text = ", ".join(f"{root} {period[root] * 1e9:.3f} ns" for root in roots)
    out.append(f"Workload {figures['workload_ns']:,.3f} ns, clocks {clock_text} (from the annotation). "
               f"Power {figures['power_mw']:.2f} mW.")
    out.append("")

    def part_row(title, part, note=""):
        count, internal, switching, _ = totals[part]
        return [title, f"{count:,}", mw(internal), mw(switching), mw(internal + switching), note]

    count_macros = totals["macro"][0]
    part_rows = [
        ["SRAM allowance", f"{count_macros}", "", "", mw(allowance_w),
         f"report.json macro figure less the macro rows, {allowance_w * 1e3 / max(count_macros, 1):.3f} mW a macro"],
        ["SRAM model", f"{count_macros}", mw(totals['macro'][1]), mw(totals['macro'][2]), mw(macro_rows_w),
         f"leakage {mw(totals['macro'][3])} included"],
        part_row("flops", "flops", f"{len(held)} spare flops held by ties"),
        ["  with no clock gate", f"{len(always):,}", "", "", mw(always_w), f"clocked on every edge, {uw(always_w / max(len(always), 1))} uW a flop"],
        ["  behind a gate open half the time or more", f"{len(mostly_open):,}", "", "", mw(mostly_open_w),
         f"{uw(mostly_open_w / max(len(mostly_open), 1))} uW a flop"],
        part_row("clock tree", "clock"),
        part_row("clock gates", "gates"),
        part_row("combinational", "combinational"),
        ["leakage, all logic", "", "", "", mw(logic_leakage_w), ""],
        ["total", "", "", "", f"{grand_w * 1e3:.2f}", f"report.json power_mw {figures['power_mw']:.3f}"],
    ]
    out += ["Power by part", "-------------", "",
            table(["part", "cells", "internal mW", "switching mW", "mW", "note"], part_rows), ""]
    out.append(f"Logic rows are internal plus switching power, and their leakage is the row of its own. "
               f"Fill and tap cells ({totals['physical'][0]:,}) draw nothing.")
    out.append("")

    # clock tree cross-checks
    named = {name for name in names if CLOCK_NAME.search(name)}
    out.append(f"The clock tree is every repeater between a clock port and a clock pin, traced in {netlist.name}, "
               f"plus repeaters hanging on those nets: {len(tree):,} cells, of which {len(tree & named):,} carry "
               f"a tree name, {len(tree - named):,} do not, and {len(named - tree):,} cells with a tree name are off the tree.")
    clock_rate = lambda name: max((activity.get(f"{name}.{pin}", (0,))[0] for pin in clock_pins[instances[name][0]]), default=0)
    agree = sum(1 for name in always if clock_rate(name) and abs(clock_rate(name) * period[sinks[name][0]] - 2) < 0.02)
    out.append(f"Of the {len(always):,} flops whose clock traces to a port with no gate in between, "
               f"{agree:,} have a clock pin that toggles on every edge in the annotation.")
    out.append("")

    # units
    unit = assign_units(names, network)
    by_unit = defaultdict(lambda: defaultdict(float))
    for name, cell, internal, switching, leakage, total in rows:
        if part_of[name] == "physical":
            continue
        entry = by_unit[unit[name]]
        entry["cells"] += 1
        entry[part_of[name]] += total if part_of[name] == "macro" else internal + switching
        if part_of[name] != "macro":
            entry["leakage"] += leakage
        entry["total"] += total
    unit_rows = []
    for name, entry in sorted(by_unit.items(), key=lambda item: -item[1]["total"]):
        unit_rows.append([name, f"{int(entry['cells']):,}", mw(entry["macro"]), mw(entry["flops"]), mw(entry["clock"]),
                          mw(entry["gates"]), mw(entry["combinational"]), mw(entry["leakage"]), mw(entry["total"])])
    unit_rows.append(["SRAM allowance", "", mw(allowance_w), "", "", "", "", "", mw(allowance_w)])
    unit_rows.append(["total", "", "", "", "", "", "", "", f"{grand_w * 1e3:.2f}"])
    out += ["Power by unit", "-------------", "",
            table(["unit", "cells", "SRAM model", "flops", "clock tree", "clock gates", "combinational", "leakage", "mW"], unit_rows), ""]
    out.append("Units follow the instance names. A cell with a flat name from the layout steps (hold, buffer, "
               "clock-tree and port cells) goes to the unit of the cells it drives, or to \"shared\" "
               "where those lie in more than one unit.")
    out.append("")

    # always-clocked flops
    change = {}
    for name in clocked:
        cell, pins = instances[name]
        output = next((pin for pin in ("QN", "Q") if pins.get(pin)), None)
        rate = activity.get(f"{name}.{output}") if output else None
        if rate is None:
            raise Failure(f"flop {name} has no output activity")
        change[name] = rate[0] * period[sinks[name][0]]
    unit_groups = defaultdict(list)
    groups = defaultdict(list)
    for name in always:
        unit_groups[unit[name]].append(name)
        groups[register_group(name)].append(name)

    def summary(members):
        power = sum(dynamic[member] for member in members)
        return power, sum(change[member] for member in members) / len(members)

    ranked_units = sorted(unit_groups.items(), key=lambda item: -summary(item[1])[0])
    rows_units = []
    for name, members in ranked_units:
        power, rate = summary(members)
        rows_units.append([name, f"{len(members):,}", mw(power, 3), share(rate)])
    rows_units.append(["total", f"{len(always):,}", mw(always_w, 3), share(summary(list(always))[1]) if always else ""])
    out += ["Flops clocked on every edge", "---------------------------", "",
            "A flop is clocked on every edge when its clock pin traces back through repeaters alone to a clock port. "
            "The change rate is the share of its clock's cycles in which the flop's output toggles in the workload "
            "(output toggle rate from the annotation times the period), averaged over the flops of a row.", "",
            table(["unit", "flops", "mW", "change rate"], rows_units), ""]

    ranked = sorted(groups.items(), key=lambda item: -summary(item[1])[0])
    group_rows = []
    for name, members in ranked[:arguments.top]:
        power, rate = summary(members)
        group_rows.append([f"``{name}``", f"{len(members)}", mw(power, 3), share(rate)])
    out += [f"The {min(arguments.top, len(ranked))} register groups of most power, of {len(ranked)}:", "",
            table(["register group", "flops", "mW", "change rate"], group_rows)]

    gate_rows = []
    by_gate = defaultdict(list)
    for name in mostly_open:
        by_gate[sinks[name][1]].append(name)
    for gate, members in sorted(by_gate.items(), key=lambda item: -summary(item[1])[0]):
        power, rate = summary(members)
        gate_rows.append([f"``{gate}``", f"{len(members)}", mw(power, 3), share(open_share[gate]), share(rate)])
    if gate_rows:
        out += ["", "Gated flops whose gate is open in half the cycles or more (the open share is the toggle rate of "
                "the gate's output over twice the clock's):", "",
                table(["clock gate", "flops", "mW", "open", "change rate"], gate_rows)]

    if arguments.ranking:
        lines = [f"Flops with no clock gate in {folder}, from scripts/power_breakdown.py",
                 f"Workload {figures['workload_ns']:,.3f} ns, {clock_text}. {len(always)} flops, {always_w * 1e3:.2f} mW "
                 f"(internal plus switching).",
                 "Change: share of the clock's cycles in which the flop's output toggles, averaged over the group.",
                 "A group is the instance name without its bit index; the instances carry the synthesis suffix "
                 "($_DFF_P_ and the like) after it.", "", "By unit:", ""]
        for name, members in ranked_units:
            power, rate = summary(members)
            lines.append(f"{power * 1e3:7.3f} mW {len(members):5d} flops {100 * rate:6.2f}%  {name}")
        lines += ["", "By register group:", "", f"{'mW':>7} {'flops':>5} {'change':>7}  group"]
        for name, members in ranked:
            power, rate = summary(members)
            lines.append(f"{power * 1e3:7.3f} {len(members):5d} {100 * rate:6.2f}%  {name}")
        lines += ["", f"Gated flops whose gate is open in half the cycles or more ({len(mostly_open)} flops, "
                  f"{mostly_open_w * 1e3:.2f} mW):", "", f"{'mW':>7} {'flops':>5} {'open':>7} {'change':>7}  gate"]
        for gate, members in sorted(by_gate.items(), key=lambda item: -summary(item[1])[0]):
            power, rate = summary(members)
            lines.append(f"{power * 1e3:7.3f} {len(members):5d} {100 * open_share[gate]:6.2f}% {100 * rate:6.2f}%  {gate}")
        arguments.ranking.write_text("\n".join(lines) + "\n")
    return "\n".join(out)


if __name__ == "__main__":
    sys.exit(main())
