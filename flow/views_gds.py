"""Hand-off GDS against the design's outline and ports and the abstract's pins."""

import argparse
import re
import sys

import klayout.db as kdb

# GDS layers of M8, M9 and the vias to them, which the top keeps for its grid
TOP_LAYERS = {75: "V7", 80: "M8", 85: "V8", 90: "M9"}
# GDS layers of the block's own metals, whose labels name the pins
SIGNAL_LAYERS = {19: "M1", 20: "M2", 30: "M3", 40: "M4", 50: "M5", 60: "M6", 70: "M7"}


def read_ports(path):
    outline = None
    ports = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[0] == "outline":
                outline = (float(words[1]), float(words[2]))
            elif words[0] == "port":
                ports[words[1]] = words[3]
            else:
                raise ValueError(f"{path}: unparsed line: {line.strip()}")
    if outline is None or not ports:
        raise ValueError(f"{path}: no outline or no ports")
    return outline, ports


def read_lef_pins(path):
    """Pin rectangles of the abstract, as {pin: [(layer, x1, y1, x2, y2)]}."""
    with open(path) as handle:
        text = handle.read()
    pins = {}
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1$", text, re.S | re.M):
        rects = []
        layer = None
        for line in match.group(2).splitlines():
            words = line.replace(";", " ").split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                rects.append((layer, *map(float, words[1:5])))
        pins[match.group(1)] = rects
    if not pins:
        raise ValueError(f"{path}: no pins")
    return pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--ports", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--macro", required=True)
    parser.add_argument("--macro-count", type=int, required=True)
    args = parser.parse_args()

    outline, ports = read_ports(args.ports)
    layout = kdb.Layout()
    layout.read(args.gds)
    failures = []

    # Top cell and outline
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.top]:
        failures.append(f"top cells {tops}, expected only {args.top}")
    top = layout.cell(args.top)
    if top is None:
        print(f"views gds: FAIL, no cell {args.top}")
        return 1
    box = top.dbbox()
    print(f"gds outline {box.width():.3f} x {box.height():.3f} um, design {outline[0]:.3f} x {outline[1]:.3f} um")
    if box.left < -0.001 or box.bottom < -0.001 or box.right > outline[0] + 0.001 or box.top > outline[1] + 0.001:
        failures.append(f"shapes outside the outline: {box}")

    # SRAMs as empty references
    macro = layout.cell(args.macro)
    if macro is None:
        failures.append(f"no cell {args.macro}")
    else:
        placed = sum(1 for inst in top.each_inst() if inst.cell_index == macro.cell_index())
        shapes = sum(macro.shapes(index).size() for index in layout.layer_indexes())
        print(f"{args.macro}: {placed} references, {shapes} shapes of its own")
        if placed != args.macro_count:
            failures.append(f"{placed} references to {args.macro}, expected {args.macro_count}")
        if shapes or macro.child_cells():
            failures.append(f"{args.macro} is not empty, so its layout came from outside the kit's cells")

    # Nothing on the top's layers
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer not in TOP_LAYERS:
            continue
        count = sum(1 for _ in top.begin_shapes_rec(index))
        if count:
            failures.append(f"{count} shapes on {TOP_LAYERS[info.layer]} ({info.layer}/{info.datatype})")

    # Port labels, each inside a pin shape of the abstract on its own metal
    labels = {}
    for index in layout.layer_indexes():
        metal = SIGNAL_LAYERS.get(layout.get_info(index).layer, "other")
        for shape in top.shapes(index).each(kdb.Shapes.STexts):
            position = shape.dtext.position()
            labels.setdefault(shape.text_string, []).append((metal, position.x, position.y))
    missing = sorted(name for name in ports if name not in labels)
    print(f"port labels: {len(ports) - len(missing)} of {len(ports)} ports")
    if missing:
        failures.append(f"{len(missing)} ports without a label, first {missing[:5]}")
    lef_pins = read_lef_pins(args.lef)
    astray = []
    for name in ports:
        rects = lef_pins.get(name, [])
        inside = any(
            metal == layer and x1 - 0.001 <= x <= x2 + 0.001 and y1 - 0.001 <= y <= y2 + 0.001
            for metal, x, y in labels.get(name, [])
            for layer, x1, y1, x2, y2 in rects)
        if not inside:
            astray.append(name)
    print(f"labels on a LEF pin shape: {len(ports) - len(astray)} of {len(ports)} ports")
    if astray:
        failures.append(f"{len(astray)} ports whose label lies on no LEF pin shape, first {sorted(astray)[:5]}")

    for failure in failures:
        print(f"views gds: {failure}")
    print(f"views gds: {'FAIL' if failures else 'ok'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
