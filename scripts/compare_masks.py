"""Compare the masks of two GDS files layer by layer, or plant a moved cell in a copy of one.

Each layer is flattened from the top cell and merged in both files, and the
two are XORed, so a change of cell names or hierarchy alone reads as equal.
"""

import argparse
import re
import sys

import klayout.db as db

TILE = 20.0


def layer_map(path):
    """Layer names of a KLayout technology file's layer map, by (layer, datatype)."""
    text = open(path).read()
    entries = re.findall(r"'([^':]+?)\s*:\s*(\d+)/(\d+)'", text)
    if not entries:
        sys.exit(f"compare_masks: FAIL, no layer map in {path}")
    return {(int(layer), int(datatype)): name for name, layer, datatype in entries}


def allowed_layers(words, names):
    """(layer, datatype) pairs of a list of names (M2), pairs (20/0) and layers (20, every datatype)."""
    by_name = {name: key for key, name in names.items()}
    allowed = set()
    for word in words:
        if word in by_name:
            allowed.add(by_name[word])
        elif re.fullmatch(r"\d+/\d+", word):
            allowed.add(tuple(int(part) for part in word.split("/")))
        elif re.fullmatch(r"\d+", word):
            allowed.add((int(word), None))
        else:
            sys.exit(f"compare_masks: FAIL, {word} is neither a layer of the map nor a GDS layer number")
    return allowed


def read(path):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"compare_masks: FAIL, {path} has {len(tops)} top cells")
    return layout, tops[0]


def differences(base, base_top, new, new_top, keys, threads):
    """XOR of each layer of both files, flattened and merged, in tiles on several threads."""
    processor = db.TilingProcessor()
    processor.tile_size(TILE, TILE)
    processor.threads = threads
    regions = []
    for number, key in enumerate(keys):
        for name, layout, top in (("a", base, base_top), ("b", new, new_top)):
            index = layout.find_layer(*key)
            if index is None:
                index = layout.layer(*key)
            processor.input(f"{name}{number}", top.begin_shapes_rec(index))
        regions.append(db.Region())
        processor.output(f"x{number}", regions[-1])
        processor.queue(f"_output(x{number}, a{number} ^ b{number})")
    processor.execute("mask comparison")
    return regions


def compare(args):
    names = layer_map(args.layer_map)
    words = args.allowed.split()
    allowed = allowed_layers(words, names)
    base, base_top = read(args.base)
    new, new_top = read(args.new)
    if base.dbu != new.dbu:
        sys.exit(f"compare_masks: FAIL, database units differ ({base.dbu} and {new.dbu} um)")
    if base_top.name != new_top.name:
        sys.exit(f"compare_masks: FAIL, top cells differ ({base_top.name} and {new_top.name})")

    keys = sorted({(info.layer, info.datatype) for layout in (base, new) for info in layout.layer_infos()})
    lines = []
    outside = []
    changed = []
    for key, difference in zip(keys, differences(base, base_top, new, new_top, keys, args.threads)):
        name = names.get(key, "-")
        if difference.is_empty():
            status = "equal"
        else:
            status = "differs"
            changed.append(name if name != "-" else "%d/%d" % key)
            if key not in allowed and (key[0], None) not in allowed:
                status = "DIFFERS, not allowed"
                outside.append(changed[-1])
        area = difference.area() * base.dbu * base.dbu
        lines.append(f"{name:10s} {key[0]:3d}/{key[1]:<3d}  {status:20s} {difference.count():8d} {area:12.3f}")
        print(lines[-1], flush=True)

    if outside:
        verdict = (f"mask comparison: FAIL, {len(outside)} layers differ outside the allowed list "
                   f"({', '.join(words)}): {', '.join(outside)}")
    else:
        verdict = (f"mask comparison: {len(keys)} layers, {len(changed)} of them differ "
                   f"({', '.join(changed) or 'none'}), every one in the allowed list ({', '.join(words)})")
    with open(args.report, "w") as out:
        out.write(f"# mask comparison, written by scripts/compare_masks.py: each GDS layer flattened, merged and XORed\n"
                  f"base     {args.base}\n"
                  f"new      {args.new}\n"
                  f"allowed  {' '.join(words)}\n\n"
                  f"{'layer':10s} {'gds':7s}  {'status':20s} {'pieces':>8s} {'area um2':>12s}\n")
        out.write("\n".join(lines) + "\n\n" + verdict + "\n")
    print(verdict)
    return 1 if outside else 0


def move_cell(args):
    """Move the standard cell nearest the die centre one site east."""
    layout, top = read(args.base)
    box = top.bbox()
    centre = box.center()
    nearest = None
    for instance in top.each_inst():
        name = instance.cell.name
        if "_ASAP7_75t_" not in name or name.startswith(("FILLER", "TAPCELL", "DECAP")):
            continue
        distance = instance.bbox().center().distance(centre)
        if nearest is None or distance < nearest[0]:
            nearest = (distance, instance)
    if nearest is None:
        sys.exit(f"compare_masks: FAIL, no standard cell in {args.base}")
    instance = nearest[1]
    before = instance.dbbox()
    top.transform(instance, db.DTrans(db.DVector(args.step, 0.0)))
    layout.write(args.output)
    print(f"compare_masks: {instance.cell.name} at ({before.left:.3f}, {before.bottom:.3f}) um moved "
          f"{args.step} um east in {args.output}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    run = commands.add_parser("compare", help="compare NEW with BASE")
    run.add_argument("--layer-map", required=True, help="KLayout technology file with the kit's layer map")
    run.add_argument("--allowed", required=True, help="layers that may differ: names of the map, L/D or L")
    run.add_argument("--report", required=True)
    run.add_argument("--threads", type=int, default=1)
    run.add_argument("base")
    run.add_argument("new")
    plant = commands.add_parser("move-cell", help="copy BASE to OUTPUT with one cell moved")
    plant.add_argument("--step", type=float, default=0.054, help="distance moved east, um (one site)")
    plant.add_argument("base")
    plant.add_argument("output")
    args = parser.parse_args()
    sys.exit(compare(args) if args.command == "compare" else move_cell(args))


if __name__ == "__main__":
    main()
