# Which die windows the sampled DRC runs covered: drc_windows.py DIE_W DIE_H COLUMNS ROWS RUN_FOLDER...
import collections
import glob
import sys

import klayout.db as db


# A window's GDS holds the die's boundary and the layout cut to the window and
# a small halo, but rails and straps that cross it run on past it. Each layer
# whose shapes span less than two windows votes with the centre of its extent.
def window_of(path, pitch_x, pitch_y):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    columns = collections.Counter()
    rows = collections.Counter()
    for index in layout.layer_indexes():
        box = top.dbbox_per_layer(index)
        if box.empty():
            continue
        if box.width() < 2 * pitch_x:
            columns[int(box.center().x // pitch_x)] += 1
        if box.height() < 2 * pitch_y:
            rows[int(box.center().y // pitch_y)] += 1
    if not columns or not rows:
        raise SystemExit(f"{path}: no layer confined to one window")
    return columns.most_common(1)[0][0], rows.most_common(1)[0][0]


def main(arguments):
    width, height, columns, rows = float(arguments[0]), float(arguments[1]), int(arguments[2]), int(arguments[3])
    union = set()
    for folder in arguments[4:]:
        files = glob.glob(f"{folder}/drc/window*.gds")
        if not files:
            raise SystemExit(f"{folder}: no window GDS")
        windows = {window_of(path, width / columns, height / rows) for path in files}
        if len(windows) != len(files):
            raise SystemExit(f"{folder}: {len(files)} windows fall on {len(windows)} grid places")
        new = windows - union
        union |= windows
        print(f"{folder}: {len(files)} windows, {len(new)} not in an earlier folder, {len(union)} of {columns * rows} in all")


main(sys.argv[1:])
