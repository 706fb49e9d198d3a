"""Grid positions of the windows that sign-off's DRC runs checked.

Usage: drc_windows.py SEED=FOLDER ... > runs/drc_windows.csv
FOLDER is the drc folder of one run (the one that holds window*.gds).
"""
import glob
import re
import statistics
import sys

import klayout.db as db

DIE_X = 280.26
DIE_Y = 186.84
COLUMNS = 29
ROWS = 19


def window_cell(path):
    # each clip holds whole shapes that reach into the window, so the
    # median centre over the layers is taken as the window's centre
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    xs = []
    ys = []
    for index in layout.layer_indexes():
        region = db.Region(top.begin_shapes_rec(index))
        if region.is_empty():
            continue
        box = region.bbox()
        xs.append((box.left + box.right) / 2 * layout.dbu)
        ys.append((box.bottom + box.top) / 2 * layout.dbu)
    x = statistics.median(xs)
    y = statistics.median(ys)
    return int(x // (DIE_X / COLUMNS)), int(y // (DIE_Y / ROWS))


def main():
    print("seed,window,column,row")
    for argument in sys.argv[1:]:
        seed, folder = argument.split("=", 1)
        paths = glob.glob(folder + "/window*.gds")
        if not paths:
            sys.exit(f"no window clips in {folder}")
        for path in sorted(paths, key=lambda p: int(re.findall(r"window(\d+)", p)[-1])):
            column, row = window_cell(path)
            number = re.findall(r"window(\d+)", path)[-1]
            print(f"{seed},{number},{column},{row}")


main()
