#!/usr/bin/env python3
"""Functional patch of an ECO: the logic of a resynthesized netlist that a routed database lacks.

We simulate both netlists on the same random values of their inputs, register states and SRAM
outputs, so that a net of the new netlist and a net of the database that carry the same
signature compute the same function of the state. Each changed register's fan-in cone in the new
netlist is walked back from its data pin and cut at such nets; only the gates in front of the cut
are copied. The gates of the database that the new connections leave without a load are removed.
Equal signatures are not enough where two functions differ on a rare state (a read of one
address, say), so every cut is proved by an SMT solver before it is taken. The equivalence checks
of sign-off prove the whole result.
"""

import argparse
import ast
import hashlib
import json
import random
import re
import shlex
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "scripts"))
from liberty_models import attribute, group_body, read_text, strip_groups  # noqa: E402

WIDTH = 16384
MASK = (1 << WIDTH) - 1
ZERO = "1'b0"
ONE = "1'b1"


# Liberty

class Master:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.buses = {}
        self.state = None
        self.holds_data = True
        self.clock_gate = False

    def is_output(self, pin):
        return pin in self.outputs or self.buses.get(pin.split("[")[0]) == "output"

    def is_macro(self):
        return bool(self.buses) or not all(self.outputs.values())

    def is_buffer(self):
        return list(self.outputs.values()) == ["A"]


def python_expression(function):
    if re.search(r"[^A-Za-z0-9_ !*+^&|()]", function):
        raise ValueError("unsupported function %r" % function)
    return function.replace("!", "~").replace("*", "&").replace("+", "|")


def compile_function(function):
    text = re.sub(r"\b1\b", "MASK", python_expression(function))
    text = re.sub(r"\b([A-Za-z_]\w*)\b", lambda m: m.group(1) if m.group(1) == "MASK" else "v[%r]" % m.group(1), text)
    code = compile(text, function, "eval")
    return lambda v: eval(code, {"MASK": MASK}, {"v": v}) & MASK


def smt_function(function, operands):
    """A Liberty function as an SMT-LIB term over the terms of its pins."""
    operators = {ast.BitAnd: "and", ast.BitOr: "or", ast.BitXor: "xor"}

    def term(node):
        if isinstance(node, ast.BinOp):
            return "(%s %s %s)" % (operators[type(node.op)], term(node.left), term(node.right))
        if isinstance(node, ast.UnaryOp) and isinstance(node.op, ast.Invert):
            return "(not %s)" % term(node.operand)
        if isinstance(node, ast.Name):
            return operands[node.id]
        if isinstance(node, ast.Constant) and node.value in (0, 1):
            return "true" if node.value else "false"
        raise ValueError("function %r" % function)

    return term(ast.parse(python_expression(function), mode="eval").body)


def read_masters(paths, wanted):
    masters = {}
    for path in paths:
        text = read_text(path)
        for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)", text):
            name = match.group(1)
            if name not in wanted or name in masters:
                continue
            body = group_body(text, match.end())
            master = Master(name)
            for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)", body):
                pin_body = strip_groups(group_body(body, pin.end()))
                direction = attribute(pin_body, "direction")
                function = attribute(pin_body, "function")
                if direction == "input":
                    master.inputs.append(pin.group(1))
                elif direction == "output":
                    master.outputs[pin.group(1)] = function
            for bus in re.finditer(r"\bbus\s*\(\s*\"?(\w+)\"?\s*\)", body):
                master.buses[bus.group(1)] = attribute(strip_groups(group_body(body, bus.end())), "direction")
            flop = re.search(r"\bff\s*\(\s*\"?(\w+)\"?\s*,\s*\"?(\w+)\"?\s*\)", body)
            if flop:
                group = group_body(body, flop.end())
                master.state = (flop.group(1), flop.group(2), attribute(group, "next_state"))
                # The first state variable holds the data pin's value in functional mode, or its
                # complement (SDFH and DFFHQN store !D)
                probe = {pin: variable("probe " + pin) for pin in master.inputs}
                probe["SE"] = 0
                stored = compile_function(master.state[2])(probe)
                if stored not in (probe["D"], ~probe["D"] & MASK):
                    raise ValueError("flop %s: next state %r is not its data pin" % (name, master.state[2]))
                master.holds_data = stored == probe["D"]
            master.clock_gate = attribute(strip_groups(body), "clock_gating_integrated_cell") is not None
            masters[name] = master
    missing = sorted(set(wanted) - set(masters))
    if missing:
        sys.exit("eco_patch: no Liberty cell for %s" % " ".join(missing))
    return masters


# Netlists

def net_name(text):
    text = text.strip()
    if not text:
        return None
    constant = re.fullmatch(r"1'[bh]([01])", text)
    if constant:
        return ONE if constant.group(1) == "1" else ZERO
    if text.startswith("\\"):
        match = re.fullmatch(r"\\(\S+)\s*(\[\d+\])?", text)
        if not match:
            raise ValueError("net %r" % text)
        return match.group(1) + (match.group(2) or "")
    return re.sub(r"\s+", "", text)


class Netlist:
    def __init__(self, path):
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        self.cells = {}
        self.inputs = []
        self.outputs = []
        self.alias = {}
        for statement in text.split(";"):
            statement = statement.strip()
            if statement.startswith("endmodule"):
                statement = statement[len("endmodule"):].strip()
            if not statement or statement.startswith(("module", "wire")):
                continue
            word = statement.split()[0]
            if word in ("input", "output"):
                match = re.fullmatch(r"(input|output)\s*(\[(\d+):(\d+)\])?\s*(\S+)", statement)
                if not match:
                    raise ValueError("port %r" % statement)
                name = net_name(match.group(5))
                if match.group(2):
                    high, low = int(match.group(3)), int(match.group(4))
                    bits = ["%s[%d]" % (name, bit) for bit in range(min(high, low), max(high, low) + 1)]
                else:
                    bits = [name]
                (self.inputs if word == "input" else self.outputs).extend(bits)
            elif word == "assign":
                match = re.fullmatch(r"assign\s+(.+?)\s*=\s*(.+)", statement, flags=re.S)
                self.alias[net_name(match.group(1))] = net_name(match.group(2))
            else:
                match = re.fullmatch(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)", statement, flags=re.S)
                if not match:
                    raise ValueError("statement %r" % statement[:200])
                pins = {}
                for pin in re.finditer(r"\.(\w+)\s*\(([^()]*)\)", match.group(3)):
                    text = pin.group(2).strip()
                    if text.startswith("{"):
                        bits = [net_name(bit) for bit in text.strip("{}").split(",")]
                        for index, bit in enumerate(reversed(bits)):
                            pins["%s[%d]" % (pin.group(1), index)] = bit
                    elif net_name(text) is not None:
                        pins[pin.group(1)] = net_name(text)
                self.cells[net_name(match.group(2))] = (match.group(1), pins)
        # Every reference goes to the net at the end of the assign chain
        for name in list(self.alias):
            self.alias[name] = self.find(name)
        for name, (master, pins) in self.cells.items():
            for pin in pins:
                pins[pin] = self.find(pins[pin])

    def find(self, name):
        seen = set()
        while name in self.alias and name not in seen:
            seen.add(name)
            name = self.alias[name]
        return name

    def connect(self, masters):
        self.driver = {}
        self.loads = {}
        for bit in self.inputs:
            self.driver[self.find(bit)] = ("port", bit)
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if masters[master].is_output(pin):
                    if net in self.driver:
                        raise ValueError("net %s has two drivers" % net)
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))


def variable(key):
    return random.Random(hashlib.sha256(key.encode()).digest()).getrandbits(WIDTH)


def simulate(netlist, masters):
    """Signature of every net, with registers, inputs and SRAM outputs as free variables."""
    value = {ZERO: 0, ONE: MASK}
    for bit in netlist.inputs:
        value[netlist.find(bit)] = variable("input " + bit)
    functions = {}
    pending = []
    for name, (master_name, pins) in netlist.cells.items():
        master = masters[master_name]
        if master.state:
            state_name, inverse_name, _ = master.state
            state = variable("register " + name)
            if master.holds_data:
                variables = {state_name: state, inverse_name: ~state & MASK}
            else:
                variables = {state_name: ~state & MASK, inverse_name: state}
            for pin, function in master.outputs.items():
                if pin in pins:
                    value[pins[pin]] = compile_function(function)(variables)
        elif master.clock_gate or master.is_macro():
            for pin, net in pins.items():
                if master.is_output(pin):
                    value[net] = variable("output %s %s" % (name, pin))
        else:
            pending.append(name)
            for pin, function in master.outputs.items():
                functions.setdefault(function, compile_function(function))

    # Combinational cells in topological order
    waiting = {}
    blocked = {}
    ready = []
    for name in pending:
        master_name, pins = netlist.cells[name]
        inputs = [pins[pin] for pin in masters[master_name].inputs if pin in pins]
        missing = {net for net in inputs if net not in value}
        if missing:
            blocked[name] = len(missing)
            for net in missing:
                waiting.setdefault(net, []).append(name)
        else:
            ready.append(name)
    done = 0
    while ready:
        name = ready.pop()
        master_name, pins = netlist.cells[name]
        master = masters[master_name]
        inputs = {pin: value[pins[pin]] if pin in pins else 0 for pin in master.inputs}
        for pin, function in master.outputs.items():
            if pin in pins:
                net = pins[pin]
                value[net] = functions[function](inputs)
                for load in waiting.pop(net, []):
                    blocked[load] -= 1
                    if blocked[load] == 0:
                        ready.append(load)
        done += 1
    if done != len(pending):
        stuck = sorted(name for name, count in blocked.items() if count)
        raise ValueError("%d cells are undriven or in a loop, e.g. %s" % (len(stuck), stuck[:5]))
    return value


# Proofs of cut points

class Prover:
    """Equality of a net of each netlist, as functions of the inputs, register states and SRAM
    outputs, by an SMT solver that runs beside the script."""

    def __init__(self, command, netlists, masters):
        self.process = subprocess.Popen(shlex.split(command), stdin=subprocess.PIPE,
                                        stdout=subprocess.PIPE, text=True)
        self.netlists = netlists
        self.masters = masters
        self.terms = {}
        self.variables = {}
        self.proved = 0
        self.refuted = 0

    def send(self, text):
        self.process.stdin.write(text + "\n")

    def variable(self, key):
        if key not in self.variables:
            self.variables[key] = "v%d" % len(self.variables)
            self.send("(declare-const %s Bool)" % self.variables[key])
        return self.variables[key]

    def term(self, side, net):
        netlist = self.netlists[side]
        stack = [net]
        while stack:
            net = stack[-1]
            if (side, net) in self.terms:
                stack.pop()
                continue
            if net in (ZERO, ONE):
                self.terms[side, net] = "true" if net == ONE else "false"
                stack.pop()
                continue
            cell, pin = netlist.driver[net]
            if cell == "port":
                self.terms[side, net] = self.variable("input " + pin)
                stack.pop()
                continue
            master_name, pins = netlist.cells[cell]
            master = self.masters[master_name]
            if master.state:
                state = self.variable("register " + cell)
                holds_state = (master.outputs[pin] == master.state[0]) == master.holds_data
                self.terms[side, net] = state if holds_state else "(not %s)" % state
                stack.pop()
                continue
            if master.clock_gate or master.is_macro():
                self.terms[side, net] = self.variable("output %s %s" % (cell, pin))
                stack.pop()
                continue
            inputs = [pins[name] for name in master.inputs if name in pins]
            todo = [item for item in inputs if (side, item) not in self.terms]
            if todo:
                stack.extend(todo)
                continue
            operands = {name: self.terms[side, pins[name]] if name in pins else "false" for name in master.inputs}
            for output, function in master.outputs.items():
                if output in pins:
                    name = "%s%d" % (side, len(self.terms))
                    self.send("(define-fun %s () Bool %s)" % (name, smt_function(function, operands)))
                    self.terms[side, pins[output]] = name
            stack.pop()
        return self.terms[side, net]

    def equal(self, new_net, start_net, inverted=False):
        left = self.term("new", new_net)
        right = self.term("start", start_net)
        if inverted:
            right = "(not %s)" % right
        self.send("(push 1)\n(assert (distinct %s %s))\n(check-sat)\n(pop 1)" % (left, right))
        self.process.stdin.flush()
        answer = self.process.stdout.readline().strip()
        if answer not in ("sat", "unsat"):
            raise RuntimeError("the solver answered %r" % answer)
        if answer == "unsat":
            self.proved += 1
        else:
            self.refuted += 1
        return answer == "unsat"


# The patch

def scan_twin(master_name):
    match = re.fullmatch(r"DFFHQNx([0-9])_ASAP7_75t_(\w+)", master_name)
    if not match:
        raise ValueError("no scan twin for %s" % master_name)
    return "SDFHx%s_ASAP7_75t_%s" % match.groups()


def eco_name(name):
    head, dot, tail = name.rpartition(".")
    return head + dot + "eco1" + (tail if tail.startswith("_") else "_" + tail)


def changed_registers(report):
    diagnosis = json.load(open(report))["diagnosis"]
    names = [item["candidate"] for item in diagnosis["failing"]]
    if diagnosis.get("undecided"):
        sys.exit("eco_patch: the comparison left %s points undecided" % diagnosis["undecided"])
    registers = []
    for name in names:
        if not name.endswith(":data"):
            sys.exit("eco_patch: point %s is not a register's data pin" % name)
        registers.append(name[: -len(":data")])
    return registers


def build_patch(new, start, masters, registers, prover):
    new_values = simulate(new, masters)
    start_values = simulate(start, masters)

    # The net at the root of a net's buffer tree, and the buffers between them
    def buffer_root(net):
        depth = 0
        while True:
            driver = start.driver.get(net)
            if driver is None or driver[0] == "port":
                return net, depth
            master_name, pins = start.cells[driver[0]]
            if not masters[master_name].is_buffer():
                return net, depth
            net = pins["A"]
            depth += 1

    # Nets of the database by signature, the one nearest its driving gate first

    by_signature = {}
    for net, signature in start_values.items():
        if signature in (0, MASK) or net not in start.driver:
            continue
        by_signature.setdefault(signature, []).append(net)
    for nets in by_signature.values():
        nets.sort(key=lambda net: (min(buffer_root(net)[1], 20), net))

    start_registers = {name for name, (master, _) in start.cells.items() if masters[master].state}
    new_registers = [name for name in registers if name not in start.cells]
    old_registers = [name for name in registers if name in start.cells]
    for name in registers:
        if name not in new.cells:
            sys.exit("eco_patch: register %s is not in the new netlist" % name)

    # A changed register's data net must not stand for itself
    forced = {new.cells[name][1]["D"] for name in registers}

    inverter = "INVx1_ASAP7_75t_L"
    mapping = {ZERO: ZERO, ONE: ONE}
    cells = []
    nets = []
    cuts = []

    def new_net(net):
        name = eco_name(net)
        if name in start_values or name in nets:
            raise ValueError("net name %s is taken" % name)
        nets.append(name)
        return name

    def place_net(net):
        """The database's net for a net of the new netlist, copying gates where there is none."""
        stack = [net]
        while stack:
            net = stack[-1]
            if net in mapping:
                stack.pop()
                continue
            driver = new.driver.get(net)
            if driver is None:
                raise ValueError("net %s of the new netlist has no driver" % net)
            cell, pin = driver
            if cell == "port":
                mapping[net] = start.find(pin)
                stack.pop()
                continue
            master_name, pins = new.cells[cell]
            master = masters[master_name]
            if master.state:
                if cell in start.cells:
                    mapping[net] = start.cells[cell][1][pin if pin in start.cells[cell][1] else "QN"]
                else:
                    mapping[net] = new_net(net)
                stack.pop()
                continue
            signature = new_values[net]
            if net not in forced and signature in by_signature:
                match = next((item for item in by_signature[signature][:4] if prover.equal(net, item)), None)
                if match is not None:
                    mapping[net] = match
                    cuts.append((net, match, False))
                    stack.pop()
                    continue
            # A net whose complement the database computes costs one inverter
            complement = ~signature & MASK
            if net not in forced and complement in by_signature:
                match = next((item for item in by_signature[complement][:4] if prover.equal(net, item, True)), None)
                if match is not None:
                    mapping[net] = new_net(net)
                    cells.append({"name": eco_name(net) + "inv", "master": inverter,
                                  "pins": {"A": match, "Y": mapping[net]}, "source": "complement of " + match})
                    cuts.append((net, match, True))
                    stack.pop()
                    continue
            inputs = [pins[name] for name in master.inputs if name in pins]
            todo = [item for item in inputs if item not in mapping]
            if todo:
                stack.extend(todo)
                continue
            copy = {}
            for name, item in pins.items():
                if name in master.outputs:
                    mapping[item] = new_net(item)
                    copy[name] = mapping[item]
                else:
                    copy[name] = mapping[item]
            cells.append({"name": eco_name(cell), "master": master_name, "pins": copy, "source": cell})
            stack.pop()
        return mapping[net]

    flops = []
    reconnect = []
    for name in registers:
        master_name, pins = new.cells[name]
        data = place_net(pins["D"])
        if name in start.cells:
            reconnect.append({"inst": name, "pin": "D", "net": data, "was": start.cells[name][1]["D"]})
        else:
            flops.append({"name": name, "master": scan_twin(master_name),
                          "pins": {"D": data, "QN": place_net(pins["QN"])},
                          "clock": pins["CLK"]})

    # Registers that share a new flop's clock in the new netlist, for the choice of its leaf
    clock_peers = {}
    for flop in flops:
        if flop["clock"] in clock_peers:
            continue
        peers = [name for name, (master, pins) in new.cells.items()
                 if masters[master].state and pins.get("CLK") == flop["clock"] and name in start_registers]
        clock_peers[flop["clock"]] = sorted(peers)

    # Gates of the database left without a load
    loads = {net: set(items) for net, items in start.loads.items()}
    for item in reconnect:
        loads[item["was"]].discard((item["inst"], "D"))
    for cell in cells:
        for pin, net in cell["pins"].items():
            loads.setdefault(net, set()).add((cell["name"], pin))
    for flop in flops:
        loads.setdefault(flop["pins"]["D"], set()).add((flop["name"], "D"))
    outputs = {start.find(bit) for bit in start.outputs}
    removed = []
    candidates = [start.driver[item["was"]][0] for item in reconnect if item["was"] in start.driver]
    while candidates:
        name = candidates.pop()
        if name == "port" or name in removed:
            continue
        master_name, pins = start.cells[name]
        master = masters[master_name]
        if master.state or master.clock_gate or not master.outputs:
            continue
        driven = [pins[pin] for pin in master.outputs if pin in pins]
        if any(loads.get(net) or net in outputs for net in driven):
            continue
        removed.append(name)
        for pin in master.inputs:
            if pin in pins:
                net = pins[pin]
                loads.get(net, set()).discard((name, pin))
                if net in start.driver:
                    candidates.append(start.driver[net][0])

    # Check the copied logic against the new netlist's signatures
    patched = dict(start_values)
    for flop in flops:
        patched[flop["pins"]["QN"]] = new_values[new.cells[flop["name"]][1]["QN"]]
    for cell in cells:
        master = masters[cell["master"]]
        inputs = {pin: patched[cell["pins"][pin]] for pin in master.inputs if pin in cell["pins"]}
        for pin, function in master.outputs.items():
            if pin in cell["pins"]:
                patched[cell["pins"][pin]] = compile_function(function)(inputs)
    for name in registers:
        data = new.cells[name][1]["D"]
        target = next(item["net"] for item in reconnect if item["inst"] == name) if name in start.cells \
            else next(flop["pins"]["D"] for flop in flops if flop["name"] == name)
        if patched[target] != new_values[data]:
            raise ValueError("the patched data of %s does not simulate like the new netlist" % name)

    # Registers whose data signature differs but that the comparison did not list
    unlisted = []
    for name, (master, pins) in new.cells.items():
        if masters[master].state and name in start.cells and name not in registers:
            if new_values[pins["D"]] != start_values[start.cells[name][1]["D"]]:
                unlisted.append(name)

    # Every net of a cut net's buffer tree carries its function, so that the layout script
    # can hang each new load on the branch nearest to it
    trees = {}
    for net, target, inverted in cuts:
        tree = []
        stack = [buffer_root(target)[0]]
        while stack:
            item = stack.pop()
            tree.append(item)
            for cell, pin in start.loads.get(item, []):
                master_name, pins = start.cells[cell]
                if masters[master_name].is_buffer() and not master_name.startswith("HB"):
                    stack.extend(pins[output] for output in masters[master_name].outputs if output in pins)
        dead = set(removed)
        tree = [item for item in tree if start.driver.get(item, ("port",))[0] not in dead]
        if len(tree) > 1:
            trees[target] = sorted(tree)

    return {
        "trees": trees,
        "changed_registers": old_registers,
        "new_registers": new_registers,
        "unlisted_registers": unlisted,
        "cuts": [{"new": net, "start": target, "inverted": inverted} for net, target, inverted in cuts],
        "nets": nets,
        "cells": cells,
        "flops": flops,
        "reconnect": reconnect,
        "remove": sorted(removed),
        "clock_peers": clock_peers,
    }


def stubs(arguments):
    """The start netlist with the new netlist's added registers as unread stubs, so that the
    equivalence run can pair every register by name."""
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(([^;]*)\);", re.M)
    start_text = open(arguments.start).read()
    present = {net_name(match.group(2)) for match in pattern.finditer(start_text)}
    added = []
    for match in pattern.finditer(open(arguments.new).read()):
        name = net_name(match.group(2))
        if "DFF" in match.group(1) and name not in present:
            clock = re.search(r"\.CLK\(([^()]*)\)", match.group(3)).group(1).strip()
            added.append("  %s \\%s  (\n    .CLK(%s),\n    .D(1'b0)\n  );\n" % (match.group(1), name, clock))
    end = start_text.rindex("endmodule")
    with open(arguments.output, "w") as out:
        out.write(start_text[:end] + "".join(added) + start_text[end:])
    print("eco_patch: %d added registers entered as stubs" % len(added))


def cones(arguments):
    new = Netlist(arguments.new)
    start = Netlist(arguments.start)
    wanted = {master for master, _ in list(new.cells.values()) + list(start.cells.values())}
    wanted.add("INVx1_ASAP7_75t_L")
    masters = read_masters(arguments.liberty, wanted)
    new.connect(masters)
    start.connect(masters)
    registers = changed_registers(arguments.points)
    if not registers:
        sys.exit("eco_patch: the comparison found no changed register")
    prover = Prover(arguments.prover, {"new": new, "start": start}, masters)
    patch = build_patch(new, start, masters, registers, prover)
    patch["proofs"] = {"proved": prover.proved, "refuted": prover.refuted}
    if patch["unlisted_registers"]:
        sys.exit("eco_patch: registers with a new data function that the comparison did not list: %s"
                 % " ".join(patch["unlisted_registers"][:10]))
    with open(arguments.output, "w") as out:
        json.dump(patch, out, indent=1, sort_keys=True)
    # The same patch as lines of words for the layout script
    with open(arguments.edits, "w") as out:
        for name in patch["remove"]:
            out.write("remove %s\n" % name)
        for name in patch["nets"]:
            out.write("net %s\n" % name)
        for cell in patch["cells"]:
            out.write("cell %s %s %s\n" % (cell["name"], cell["master"],
                                           " ".join("%s %s" % item for item in sorted(cell["pins"].items()))))
        for flop in patch["flops"]:
            out.write("flop %s %s %s\n" % (flop["name"], flop["master"],
                                           " ".join("%s %s" % item for item in sorted(flop["pins"].items()))))
        for item in patch["reconnect"]:
            out.write("reconnect %s %s %s\n" % (item["inst"], item["pin"], item["net"]))
        for net, tree in sorted(patch["trees"].items()):
            out.write("tree %s %s\n" % (net, " ".join(tree)))
        for flop in patch["flops"]:
            out.write("peers %s %s\n" % (flop["name"], " ".join(patch["clock_peers"][flop["clock"]])))
    lines = [
        "changed registers: %d" % len(patch["changed_registers"]),
        "new registers: %d" % len(patch["new_registers"]),
        "cut points: %d" % len(patch["cuts"]),
        "cells copied: %d" % len(patch["cells"]),
        "cells removed: %d" % len(patch["remove"]),
        "cut candidates proved equal: %d, refuted: %d" % (prover.proved, prover.refuted),
    ]
    with open(arguments.report, "w") as out:
        out.write("\n".join(lines) + "\n\n")
        for title, items in (("changed", patch["changed_registers"]), ("new", patch["new_registers"])):
            for name in items:
                out.write("%s register %s\n" % (title, name))
        for cut in patch["cuts"]:
            out.write("cut %s = %s%s\n" % (cut["new"], "!" if cut["inverted"] else "", cut["start"]))
        for cell in patch["cells"]:
            out.write("copied %s %s (from %s)\n" % (cell["name"], cell["master"], cell["source"]))
        for name in patch["remove"]:
            out.write("removed %s %s\n" % (name, start.cells[name][0]))
    print("\n".join("eco_patch: " + line for line in lines))


def frozen(arguments):
    """The [frozen] table of the ECO's sign-off configuration, with the cells that the patch
    removes and the flops that it adds as the exceptions."""
    removed = []
    added_flops = []
    for line in open(arguments.changes):
        words = line.split()
        if words[0] == "removed":
            removed.append(words[1].replace("\\", ""))
        elif words[0] == "added" and words[2].startswith(("SDF", "DFF")):
            added_flops.append(words[1].replace("\\", ""))
    if not added_flops:
        sys.exit("eco_patch: %s lists no added flop" % arguments.changes)
    if removed:
        reason = ("the %d gates that the patch leaves without a load are removed, and its %d flops "
                  "join existing clock leaves" % (len(removed), len(added_flops)))
    else:
        reason = "no start cell is removed, and the patch's %d flops join existing clock leaves" % len(added_flops)
    lines = [
        "# Frozen table of %s, generated by flow/eco_patch.py frozen (make frozen-table) from the"
        % arguments.title,
        "# patch stage's list of changes; do not edit.",
        "[frozen]",
        'start = "%s"' % arguments.start,
        'keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]',
        'reason = "%s"' % reason,
        "except = [",
    ]
    lines += ['  "%s",' % name for name in sorted(removed) + sorted(added_flops)]
    lines.append("]")
    with open(arguments.output, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("eco_patch: %d removed cells and %d added flops written to %s"
          % (len(removed), len(added_flops), arguments.output))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)
    stub = commands.add_parser("stubs")
    stub.add_argument("--start", required=True)
    stub.add_argument("--new", required=True)
    stub.add_argument("--output", required=True)
    cone = commands.add_parser("cones")
    cone.add_argument("--start", required=True)
    cone.add_argument("--new", required=True)
    cone.add_argument("--points", required=True)
    cone.add_argument("--output", required=True)
    cone.add_argument("--report", required=True)
    cone.add_argument("--edits", required=True, help="the patch as lines for the layout script")
    cone.add_argument("--prover", required=True, help="SMT solver that reads SMT-LIB on its input")
    cone.add_argument("liberty", nargs="+")
    table = commands.add_parser("frozen")
    table.add_argument("--changes", required=True)
    table.add_argument("--start", required=True)
    table.add_argument("--output", required=True)
    table.add_argument("--title", default="ECO 1", help="the ECO's name in the table's first line")
    arguments = parser.parse_args()
    {"stubs": stubs, "cones": cones, "frozen": frozen}[arguments.command](arguments)


if __name__ == "__main__":
    main()
