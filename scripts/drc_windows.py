"""Count the DRC windows of the die that sign-off's draws have covered.

Sign-off cuts the die into a grid of windows and runs the deck on a draw of
them, writing each drawn window as windowN.gds under the run's drc folder.
Each window keeps whole every cell that it touches, so its extent is taken
from its front-end shapes, and it is given to the grid cell that it overlaps
most.
"""

import argparse
import glob
import hashlib
import json
import os
import re
import sys

import klayout.db as db

FRONT_END_LAYERS = [(2, 0), (19, 0), (20, 0)]


def window_box(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    for layer, datatype in FRONT_END_LAYERS:
        index = layout.find_layer(layer, datatype)
        if index is None:
            continue
        region = db.Region(top.begin_shapes_rec(index))
        if not region.is_empty():
            return region.bbox().to_dtype(layout.dbu)
    raise SystemExit(f"drc windows: FAIL, no front-end shapes in {path}")


def grid_cell(box, pitch_x, pitch_y, columns, rows):
    best = None
    for column in range(columns):
        for row in range(rows):
            cell = db.DBox(column * pitch_x, row * pitch_y, (column + 1) * pitch_x, (row + 1) * pitch_y)
            overlap = cell & box
            area = 0.0 if overlap.empty() else overlap.area()
            if best is None or area > best[0]:
                best = (area, column, row)
    return best[1], best[2]


def macro_boxes(def_path, master, width, height):
    units = None
    boxes = []
    placed = re.compile(r"^\s*- (\S+) " + re.escape(master) + r" \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (N|FN|S|FS) ;")
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            match = placed.match(line)
            if match:
                x, y = int(match.group(2)) / units, int(match.group(3)) / units
                boxes.append(db.DBox(x, y, x + width, y + height))
    if not boxes:
        sys.exit(f"drc windows: FAIL, no placed {master} in {def_path}")
    return boxes


def placed_cells(def_path):
    """Name, master and origin (um) of every placed cell of a DEF."""
    units = None
    placed = re.compile(r"^\s*- (\S+) (\S+) \+ (?:SOURCE \S+ \+ )?(?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)")
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            match = placed.match(line)
            if match:
                yield match.group(1), match.group(2), int(match.group(3)) / units, int(match.group(4)) / units


def cell_counts(def_path, pitch_x, pitch_y, master):
    logic = {}
    filler = {}
    for name, cell_master, x, y in placed_cells(def_path):
        if cell_master == master:
            continue
        cell = (int(x // pitch_x), int(y // pitch_y))
        counts = filler if cell_master.startswith(("FILLER", "TAPCELL")) else logic
        counts[cell] = counts.get(cell, 0) + 1
    return logic, filler


def named_cells(def_path, pitch_x, pitch_y, prefix):
    """Windows that hold the origin of a cell whose name begins with prefix."""
    windows = {(int(x // pitch_x), int(y // pitch_y))
               for name, master, x, y in placed_cells(def_path) if name.startswith(prefix)}
    if not windows:
        sys.exit(f"drc windows: FAIL, no placed cell named {prefix}* in {def_path}")
    return windows


def net_wiring(def_path, names):
    """Wire segments, via points and patches (um boxes) and wire layers of the named nets in a DEF.

    Names are compared without the DEF's escapes, since a list may be written
    with or without them.
    """
    wanted = {name.replace("\\", "") for name in names}
    units = None
    wiring = {}
    in_nets = False
    statement = None
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("NETS "):
                in_nets = True
            elif line.startswith("END NETS"):
                break
            elif in_nets:
                if line.lstrip().startswith("- "):
                    name = line.split()[1].replace("\\", "")
                    statement = [] if name in wanted else None
                    if statement is not None:
                        wiring[name] = statement
                if statement is not None:
                    statement.append(line)
    return {name: route_shapes(" ".join(lines), units) for name, lines in wiring.items()}


def route_shapes(text, units):
    """Boxes (um) of a net statement's ROUTED, FIXED and COVER parts, and the layers of its wires and patches.

    A via stands at a point of its own, under the layer of its lower metal.
    """
    tokens = text.replace("(", " ( ").replace(")", " ) ").replace(";", " ; ").split()
    boxes = []
    layers = set()
    layer = None
    last = None
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "+" and index + 1 < len(tokens):
            keyword = tokens[index + 1]
            layer = tokens[index + 2] if keyword in ("ROUTED", "FIXED", "COVER") else None
            last = None
            index += 3 if layer else 2
        elif token == "NEW" and layer:
            layer = tokens[index + 1]
            last = None
            index += 2
        elif not layer:
            index += 1
        elif token == "(":
            end = tokens.index(")", index)
            x, y = tokens[index + 1:index + 3]
            point = (last[0] if x == "*" else int(x), last[1] if y == "*" else int(y))
            start = last or point
            boxes.append((min(start[0], point[0]), min(start[1], point[1]), max(start[0], point[0]), max(start[1], point[1])))
            if last:
                layers.add(layer)
            last = point
            index = end + 1
        elif token == "RECT":
            dx0, dy0, dx1, dy1 = (int(value) for value in tokens[index + 2:index + 6])
            boxes.append((last[0] + dx0, last[1] + dy0, last[0] + dx1, last[1] + dy1))
            layers.add(layer)
            index += 7
        else:
            # a via, a width, or TAPER, MASK and the like
            index += 1
    return [tuple(value / units for value in box) for box in boxes], layers


def box_windows(box, pitch_x, pitch_y, columns, rows):
    x0, y0, x1, y1 = box
    return {(column, row)
            for column in range(max(0, int(x0 // pitch_x)), min(columns - 1, int(x1 // pitch_x)) + 1)
            for row in range(max(0, int(y0 // pitch_y)), min(rows - 1, int(y1 // pitch_y)) + 1)}


def macro_share(column, row, pitch_x, pitch_y, boxes):
    cell = db.DBox(column * pitch_x, row * pitch_y, (column + 1) * pitch_x, (row + 1) * pitch_y)
    covered = 0.0
    for box in boxes:
        overlap = cell & box
        if not overlap.empty():
            covered += overlap.area()
    return covered / cell.area()


def same_gds(path, runs):
    """Each draw's report must give the GDS that it read the SHA-256 of this one."""
    with open(path, "rb") as handle:
        digest = hashlib.file_digest(handle, "sha256").hexdigest()
    for run in runs:
        report = os.path.join(run, "report.json")
        if not os.path.exists(report):
            sys.exit(f"drc windows: FAIL, no {report}")
        inputs = json.load(open(report)).get("inputs", {})
        read = {name: value for name, value in inputs.items() if name.endswith(".gds")}
        if not read:
            sys.exit(f"drc windows: FAIL, {report} names no GDS")
        if any(value != digest for value in read.values()):
            sys.exit(f"drc windows: FAIL, the draw {run} read {' '.join(read)} of another content than {path} "
                     f"({', '.join(value[:16] for value in read.values())} against {digest[:16]})")
    print(f"drc windows: every draw read {path} ({digest[:16]})")


def check_net_windows(args, covered, pitch_x, pitch_y):
    with open(args.nets) as handle:
        names = [line.strip() for line in handle if line.strip() and not line.startswith("#")]
    if not names:
        sys.exit(f"drc windows: FAIL, no net in {args.nets}")
    wiring = net_wiring(args.def_path, names)
    missing = [name for name in names if name.replace("\\", "") not in wiring]
    if missing:
        sys.exit(f"drc windows: FAIL, {len(missing)} nets of {args.nets} not in {args.def_path}: {' '.join(missing[:5])}")
    windows = {}
    layers = set()
    for name, (boxes, net_layers) in wiring.items():
        layers |= net_layers
        for box in boxes:
            for window in box_windows(box, pitch_x, pitch_y, args.columns, args.rows):
                windows.setdefault(window, set()).add(name)
    unwired = sorted(name for name, (boxes, net_layers) in wiring.items() if not boxes)
    print(f"drc windows: {len(wiring)} nets of {args.nets}, wires and patches on {' '.join(sorted(layers)) or 'no layer'}"
          f"{', no wiring: ' + ' '.join(unwired) if unwired else ''}")
    print("column\trow\tx_um\ty_um\tchecked\tnets")
    for column, row in sorted(windows):
        nets = sorted(windows[(column, row)])
        print(f"{column}\t{row}\t{column * pitch_x:.1f}\t{row * pitch_y:.1f}\t"
              f"{'yes' if (column, row) in covered else 'no'}\t{len(nets)}: {' '.join(nets[:4])}{' ...' if len(nets) > 4 else ''}")
    remaining = sorted(window for window in windows if window not in covered)
    listed = " ".join(f"({column}, {row})" for column, row in remaining)
    if remaining:
        print(f"drc windows: FAIL, {len(windows)} windows hold the changed wiring, {len(windows) - len(remaining)} "
              f"of them checked, {len(remaining)} not checked yet: {listed}")
        sys.exit(1)
    print(f"drc windows: {len(windows)} windows hold the changed wiring, every one of them checked")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--width", type=float, required=True, help="die width, um")
    parser.add_argument("--height", type=float, required=True, help="die height, um")
    parser.add_argument("--columns", type=int, required=True)
    parser.add_argument("--rows", type=int, required=True)
    parser.add_argument("--def", dest="def_path", help="routed DEF, to count windows over the macros")
    parser.add_argument("--macro", help="macro master whose windows are counted apart")
    parser.add_argument("--macro-size", type=float, nargs=2, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--list", action="store_true", help="with --def, list every window never checked")
    parser.add_argument("--cells", metavar="PREFIX", help="with --def, count the windows that hold cells named PREFIX*")
    parser.add_argument("--gds", help="fail on a draw whose sign-off report names another GDS than this one")
    parser.add_argument("--nets", metavar="FILE", help="with --def, list the windows that hold the wiring of the nets "
                        "named in FILE, one a line, and fail while one of them is not checked")
    parser.add_argument("--greedy", action="store_true", help="order the runs after the first by the windows each adds, "
                        "and leave out those that add none")
    parser.add_argument("--draw-cells", metavar="FILE", help="more draws, as grid cells that --write-draw-cells kept")
    parser.add_argument("--write-draw-cells", metavar="FILE", help="append the grid cells of each run folder's draw to FILE")
    parser.add_argument("runs", nargs="*", help="sign-off output folders, each with a drc folder")
    args = parser.parse_args()

    pitch_x = args.width / args.columns
    pitch_y = args.height / args.rows
    total = args.columns * args.rows
    covered = set()
    if args.gds:
        same_gds(args.gds, args.runs)
    drawn_cells = {}
    runs = list(args.runs)
    # Draws kept as their grid cells alone, one line a draw: name, window count, then column,row pairs
    if args.draw_cells:
        with open(args.draw_cells) as handle:
            for number, line in enumerate(handle, 1):
                fields = line.split()
                if len(fields) < 3 or not fields[1].isdigit():
                    sys.exit(f"drc windows: FAIL, {args.draw_cells}:{number}: unparsed line")
                try:
                    cells = {tuple(int(part) for part in field.split(",")) for field in fields[2:]}
                except ValueError:
                    sys.exit(f"drc windows: FAIL, {args.draw_cells}:{number}: unparsed line")
                drawn_cells[fields[0]] = (int(fields[1]), cells)
                runs.append(fields[0])
    for run in args.runs:
        files = sorted(glob.glob(os.path.join(run, "drc", "window*.gds")))
        if not files:
            sys.exit(f"drc windows: FAIL, no windows in {run}/drc")
        drawn_cells[run] = (len(files), {grid_cell(window_box(path), pitch_x, pitch_y, args.columns, args.rows) for path in files})
    if args.write_draw_cells:
        with open(args.write_draw_cells, "a") as out:
            for run in args.runs:
                count, cells = drawn_cells[run]
                out.write(f"{run} {count} {' '.join(f'{column},{row}' for column, row in sorted(cells))}\n")
    if not runs:
        sys.exit("drc windows: FAIL, no draw given")
    order = runs
    # With --greedy the first run stays first, and each next one is the run
    # that adds the most windows, which picks the seeds worth drawing whole.
    if args.greedy:
        order, left, seen = order[:1], order[1:], set(drawn_cells[order[0]][1])
        while left:
            best = max(left, key=lambda run: (len(drawn_cells[run][1] - seen), -left.index(run)))
            if not drawn_cells[best][1] - seen:
                break
            order.append(best)
            left.remove(best)
            seen |= drawn_cells[best][1]
    for run in order:
        count, cells = drawn_cells[run]
        new = len(cells - covered)
        covered |= cells
        print(f"draw {run}: {count} windows on {len(cells)} grid cells, {new} new, {len(covered)} so far")

    print(f"drc windows: {len(covered)} of {total} covered ({100.0 * len(covered) / total:.1f}%), "
          f"{total - len(covered)} never checked")

    # Windows more than half over a macro hold little but its pins
    if args.def_path:
        boxes = macro_boxes(args.def_path, args.macro, *args.macro_size)
        never = [(column, row) for column in range(args.columns) for row in range(args.rows)
                 if (column, row) not in covered]
        over = [cell for cell in never if macro_share(*cell, pitch_x, pitch_y, boxes) > 0.5]
        drawn = [cell for cell in covered if macro_share(*cell, pitch_x, pitch_y, boxes) > 0.5]
        print(f"drc windows: {len(boxes)} {args.macro}, {len(over)} of the {len(never)} never checked "
              f"and {len(drawn)} of the {len(covered)} checked lie more than half over them")

        # Logic cells are counted at their origin, fill and tap cells apart
        logic, filler = cell_counts(args.def_path, pitch_x, pitch_y, args.macro)
        holding = [cell for cell in never if logic.get(cell, 0) > 0]
        print(f"drc windows: {len(holding)} of the {len(never)} never checked hold logic cells, "
              f"{sum(1 for cell in covered if logic.get(cell, 0) > 0)} of the {len(covered)} checked")
        if args.cells:
            named = named_cells(args.def_path, pitch_x, pitch_y, args.cells)
            missed = sorted(named - covered)
            print(f"drc windows: {len(named)} hold cells named {args.cells}*, {len(named) - len(missed)} of them checked; "
                  f"not checked: {' '.join(f'({column}, {row})' for column, row in missed) or 'none'}")
        if args.nets:
            check_net_windows(args, covered, pitch_x, pitch_y)
        if args.list:
            print("column\trow\tx_um\ty_um\tmacro_pct\tlogic_cells\tfill_tap_cells")
            for column, row in never:
                share = macro_share(column, row, pitch_x, pitch_y, boxes)
                print(f"{column}\t{row}\t{column * pitch_x:.1f}\t{row * pitch_y:.1f}\t{100.0 * share:.0f}\t"
                      f"{logic.get((column, row), 0)}\t{filler.get((column, row), 0)}")


if __name__ == "__main__":
    main()
