"""Count the DRC windows of the die that sign-off's draws have covered.

Sign-off cuts the die into a grid of windows and runs the deck on a draw of
them, writing each drawn window as windowN.gds under the run's drc folder.
Each window keeps whole every cell that it touches, so its extent is taken
from its front-end shapes, and it is given to the grid cell that it overlaps
most.
"""

import argparse
import glob
import os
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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--width", type=float, required=True, help="die width, um")
    parser.add_argument("--height", type=float, required=True, help="die height, um")
    parser.add_argument("--columns", type=int, required=True)
    parser.add_argument("--rows", type=int, required=True)
    parser.add_argument("runs", nargs="+", help="sign-off output folders, each with a drc folder")
    args = parser.parse_args()

    pitch_x = args.width / args.columns
    pitch_y = args.height / args.rows
    total = args.columns * args.rows
    covered = set()
    for run in args.runs:
        files = sorted(glob.glob(os.path.join(run, "drc", "window*.gds")))
        if not files:
            sys.exit(f"drc windows: FAIL, no windows in {run}/drc")
        cells = {grid_cell(window_box(path), pitch_x, pitch_y, args.columns, args.rows) for path in files}
        new = len(cells - covered)
        covered |= cells
        print(f"draw {run}: {len(files)} windows on {len(cells)} grid cells, {new} new, {len(covered)} so far")

    print(f"drc windows: {len(covered)} of {total} covered ({100.0 * len(covered) / total:.1f}%), "
          f"{total - len(covered)} never checked")


if __name__ == "__main__":
    main()
