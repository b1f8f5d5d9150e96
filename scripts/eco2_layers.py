#!/usr/bin/env python3
"""Layer plan of ECO 2, read from release 1.3's DEF before the route: the nets that the change
makes or whose pins it changes, the layers that release 1.3 wires them on, and the layers that
the change may then touch. With --relaid, the nets whose entry differs between release 1.3's DEF
and the stage's instead."""

import argparse
import re
import sys
from pathlib import Path

# The change starts on M2 to M4 and their vias; M1 stays the cells'
START_METALS = {"M2", "M3", "M4"}
METALS = ["M%d" % level for level in range(1, 10)]
CUTS = ["V%d" % level for level in range(1, 9)]


def def_nets(path):
    """Pins and wiring layers of each net of a DEF's NETS section."""
    nets = {}
    inside = False
    name = None
    text = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("NETS "):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            stripped = line.strip()
            if stripped.startswith("- "):
                name = stripped.split()[1]
                text = [stripped]
            else:
                text.append(stripped)
            if stripped.endswith(";"):
                body = " ".join(text)
                pins = set(re.findall(r"\( (\S+) (\S+) \)", body.split("+")[0]))
                metals = set()
                cuts = set()
                for statement in re.split(r"\+ ROUTED |\bNEW ", body)[1:]:
                    words = statement.replace(";", " ").split()
                    via = re.fullmatch(r"VIA(\d)(\d)", words[-1]) if words else None
                    if via:
                        cuts.add("V%s" % via.group(1))
                    elif words and words[0] in METALS:
                        metals.add(words[0])
                    else:
                        sys.exit("eco2_layers: unparsed wiring of %s: %s" % (name, statement))
                nets[name] = (pins, metals, cuts, body)
                name = None
    if not nets:
        sys.exit("eco2_layers: no nets in %s" % path)
    return nets


def relaid(start, final, output):
    """Nets made, removed or wired otherwise by the stage."""
    names = sorted(name for name in final if name not in start or start[name][3] != final[name][3])
    removed = sorted(set(start) - set(final))
    lines = ["# nets that ECO 2 made or wired otherwise, written by scripts/eco2_layers.py",
             "# removed with their wires: %s" % (" ".join(removed) or "none")] + names
    Path(output).write_text("\n".join(lines) + "\n")
    print("nets re-laid: %d, %d of them new, and %d removed" % (len(names), len(set(final) - set(start)), len(removed)))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--edits")
    parser.add_argument("--relaid", metavar="FINAL_DEF", help="list the nets whose entry differs in FINAL_DEF")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()
    nets = def_nets(arguments.def_file)
    if not arguments.relaid and not arguments.edits:
        sys.exit("eco2_layers: --edits or --relaid is needed")
    if arguments.relaid:
        relaid(nets, def_nets(arguments.relaid), arguments.output)
        return
    pin_net = {pin: name for name, (pins, metals, cuts, body) in nets.items() for pin in pins}
    touched = set()
    new = set()
    for line in Path(arguments.edits).read_text().splitlines():
        if not line or line.startswith("#"):
            continue
        words = line.split(" ")
        if words[0] == "disconnect" and len(words) == 3:
            if (words[1], words[2]) not in pin_net:
                sys.exit("eco2_layers: pin %s %s is on no net of the DEF" % (words[1], words[2]))
            touched.add(pin_net[(words[1], words[2])])
        elif words[0] == "connect" and len(words) == 4:
            (touched if words[3] in nets else new).add(words[3])
        else:
            sys.exit("eco2_layers: unparsed edit: %s" % line)
    metals = set(START_METALS)
    cuts = {"V1", "V2", "V3"}
    rows = []
    for name in sorted(touched):
        pins, net_metals, net_cuts, body = nets[name]
        metals |= net_metals - {"M1"}
        cuts |= net_cuts
        rows.append("%s\t%d\t%s" % (name, len(pins), " ".join(sorted(net_metals | net_cuts))))
    held = [layer for layer in METALS + CUTS if layer not in metals | cuts]
    lines = ["# layer plan of ECO 2 from %s and %s, written by scripts/eco2_layers.py" % (arguments.def_file, arguments.edits),
             "# existing nets whose pins change: net, pins in release 1.3, layers that release 1.3 wires it on"]
    lines += rows
    lines += ["new nets: %d" % len(new),
              "existing nets whose pins change: %d" % len(touched),
              "changed layers: %s" % " ".join(layer for layer in METALS + CUTS if layer in metals | cuts),
              "held layers: %s" % " ".join(held)]
    Path(arguments.output).write_text("\n".join(lines) + "\n")
    print("\n".join(lines[-4:]))


if __name__ == "__main__":
    main()
