#!/usr/bin/env python3
"""Write zero-delay Verilog models of the standard cells that a netlist uses, from their Liberty functions."""

import argparse
import gzip
import re
import sys


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def group_body(text, start):
    """Body of the group whose opening brace is at or after start."""
    open_at = text.index("{", start)
    depth = 0
    position = open_at
    pattern = re.compile(r"[{}]")
    while True:
        match = pattern.search(text, position)
        if match is None:
            raise ValueError("unbalanced braces")
        depth += 1 if match.group() == "{" else -1
        position = match.end()
        if depth == 0:
            return text[open_at + 1:match.start()]


def attribute(body, name):
    match = re.search(r"\b%s\s*:\s*\"?([^\";]*)\"?\s*;" % name, body)
    return match.group(1).strip() if match else None


def strip_groups(body):
    """The body with its nested groups removed, so that only its own attributes remain."""
    result = []
    depth = 0
    for char in body:
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
        elif depth == 0:
            result.append(char)
    return "".join(result)


def expression(function):
    """Liberty function to a Verilog expression."""
    if re.search(r"[^A-Za-z0-9_ !*+^&|()']", function):
        raise ValueError("unsupported function %r" % function)
    if "'" in function or re.search(r"[A-Za-z0-9_)]\s+[A-Za-z0-9_(!]", function):
        raise ValueError("postfix or implicit operators in %r" % function)
    text = function.replace("!", "~").replace("*", "&").replace("+", "|")
    return re.sub(r"\b([01])\b", r"1'b\1", text)


def table_condition(inputs, values):
    terms = []
    for name, value in zip(inputs, values):
        if value == "L":
            terms.append("~" + name)
        elif value == "H":
            terms.append(name)
        elif value != "-":
            raise ValueError("statetable input value %r" % value)
    return "(" + " & ".join(terms) + ")" if terms else "1'b1"


def latch_lines(state, enable, data):
    # An unknown enable makes the state unknown, so that four-state runs stay pessimistic.
    return [
        "  always_latch begin",
        "    if ((%s) === 1'b1) %s = %s;" % (enable, state, data),
        "    else if ((%s) !== 1'b0) %s = 1'bx;" % (enable, state),
        "  end",
    ]


def cell_model(name, body):
    own = strip_groups(body)
    pins = []
    for match in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)", body):
        pin_body = strip_groups(group_body(body, match.end()))
        direction = attribute(pin_body, "direction")
        if direction == "internal":
            continue
        function = attribute(pin_body, "function") or attribute(pin_body, "state_function")
        pins.append((match.group(1), direction, function))
    if re.search(r"\bbus\s*\(", body):
        raise ValueError("bus pins")

    lines = ["module %s (%s);" % (name, ", ".join(pin for pin, _, _ in pins))]
    for pin, direction, _ in pins:
        if direction not in ("input", "output"):
            raise ValueError("pin %s direction %s" % (pin, direction))
        lines.append("  %s %s;" % (direction, pin))

    sequential = False
    for match in re.finditer(r"\b(ff|latch)\s*\(\s*\"?(\w+)\"?\s*,\s*\"?(\w+)\"?\s*\)", body):
        kind, state, inverse = match.groups()
        group = group_body(body, match.end())
        if attribute(group, "clear") or attribute(group, "preset"):
            raise ValueError("asynchronous clear or preset")
        lines.append("  reg %s;" % state)
        lines.append("  wire %s = ~%s;" % (inverse, state))
        if kind == "ff":
            clock = attribute(group, "clocked_on")
            edge = "negedge" if clock.startswith("!") else "posedge"
            lines.append("  always @(%s %s) %s <= %s;" % (edge, clock.lstrip("!"), state,
                                                          expression(attribute(group, "next_state"))))
        else:
            lines += latch_lines(state, expression(attribute(group, "enable")),
                                 expression(attribute(group, "data_in")))
        sequential = True

    for match in re.finditer(r"\bstatetable\s*\(\s*\"([^\"]*)\"\s*,\s*\"([^\"]*)\"\s*\)", body):
        inputs = match.group(1).split()
        states = match.group(2).split()
        if len(states) != 1:
            raise ValueError("statetable with %d states" % len(states))
        state = states[0]
        table = attribute(group_body(body, match.end()).replace("\\\n", " "), "table")
        set_terms = []
        clear_terms = []
        for row in table.split(","):
            fields = [field.split() for field in row.split(":")]
            if len(fields) != 3 or fields[1] != ["-"]:
                raise ValueError("statetable row %r" % row)
            condition = table_condition(inputs, fields[0])
            if fields[2] == ["H"]:
                set_terms.append(condition)
            elif fields[2] == ["L"]:
                clear_terms.append(condition)
            elif fields[2] != ["N"]:
                raise ValueError("statetable row %r" % row)
        set_expression = " | ".join(set_terms) or "1'b0"
        enable = " | ".join(set_terms + clear_terms) or "1'b0"
        lines.append("  reg %s;" % state)
        lines += latch_lines(state, enable, set_expression)
        sequential = True

    if re.search(r"\b(ff_bank|latch_bank)\s*\(", body):
        raise ValueError("register banks")
    if not sequential and attribute(own, "clock_gating_integrated_cell"):
        raise ValueError("clock gate without a state table")

    for pin, direction, function in pins:
        if direction == "output":
            if function is None:
                raise ValueError("output %s has no function" % pin)
            lines.append("  assign %s = %s;" % (pin, expression(function)))
    lines.append("endmodule")
    return "\n".join(lines)


def used_cells(netlist):
    text = open(netlist).read()
    return set(re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s", text, re.MULTILINE))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("liberty", nargs="+")
    arguments = parser.parse_args()

    wanted = used_cells(arguments.netlist)
    if not wanted:
        sys.exit("liberty_models: no ASAP7 cell in %s" % arguments.netlist)
    models = {}
    for path in arguments.liberty:
        text = read_text(path)
        for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)", text):
            name = match.group(1)
            if name not in wanted or name in models:
                continue
            try:
                models[name] = cell_model(name, group_body(text, match.end()))
            except (ValueError, AttributeError) as error:
                sys.exit("liberty_models: %s in %s: %s" % (name, path, error))
    missing = sorted(wanted - set(models))
    if missing:
        sys.exit("liberty_models: no Liberty cell for %s" % " ".join(missing))

    with open(arguments.output, "w") as out:
        out.write("// Generated by scripts/liberty_models.py from the kit's Liberty functions\n")
        out.write("`timescale 1ns/1ps\n")
        for name in sorted(models):
            out.write(models[name] + "\n\n")
    print("liberty_models: %d cells written to %s" % (len(models), arguments.output))


if __name__ == "__main__":
    main()
