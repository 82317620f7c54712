# DRC windows read by the sign-off runs

# Run with: klayout -zz -r scripts/drc_windows.py -rd dirs="RUN/drc ..."
#   Each sign-off DRC folder keeps one clipped GDS per window of 10 um that its deck read. Layers that run
#   the die's whole height are cut only at the window's sides, and those that run its whole width only at
#   its top and bottom, so their middles give the window's column and row. Without such a layer, a strap
#   cut on both sides to the window's size places it, and without that the layers that stay within the
#   window's size. Around a black box a window can hold a few small shapes outside its square, so the
#   strap comes before them.
import glob
import os
import statistics
import sys

import klayout.db as db

PITCH = 10.0

folders = dirs.split()  # noqa: F821
if not folders:
    print("DRC WINDOWS FAIL: no folder given")
    sys.exit(1)


# Column and row of one clipped window
def window_of(path):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise ValueError(f"{path} has {len(tops)} top cells")
    top = tops[0]
    die = top.dbbox()
    columns = []
    rows = []
    strap_columns = []
    strap_rows = []
    narrow_columns = []
    narrow_rows = []
    for index in layout.layer_indexes():
        box = top.dbbox_per_layer(index)
        if box.empty():
            continue
        if box.height() > 0.5 * die.height() and box.width() < 3 * PITCH:
            columns.append(box.center().x)
        if box.width() > 0.5 * die.width() and box.height() < 3 * PITCH:
            rows.append(box.center().y)
        if box.height() > 2 * PITCH and 0.8 * PITCH < box.width() < 1.2 * PITCH:
            strap_columns.append(box.center().x)
        if box.width() > 2 * PITCH and 0.8 * PITCH < box.height() < 1.2 * PITCH:
            strap_rows.append(box.center().y)
        if box.width() < 1.2 * PITCH:
            narrow_columns.append(box.center().x)
        if box.height() < 1.2 * PITCH:
            narrow_rows.append(box.center().y)
    columns = columns or strap_columns or narrow_columns
    rows = rows or strap_rows or narrow_rows
    if not columns or not rows:
        raise ValueError(f"{path} has no layer that places its window")
    return int(statistics.median(columns) // PITCH), int(statistics.median(rows) // PITCH)


# Collect each run's windows and count those that no earlier folder read
seen = set()
for folder in folders:
    files = sorted(glob.glob(os.path.join(folder, "window*.gds")))
    if not files:
        print(f"DRC WINDOWS FAIL: {folder} holds no window")
        sys.exit(1)
    try:
        windows = {window_of(path) for path in files}
    except ValueError as error:
        print(f"DRC WINDOWS FAIL: {error}")
        sys.exit(1)
    if len(windows) != len(files):
        print(f"DRC WINDOWS FAIL: {folder} gives {len(windows)} places for {len(files)} windows")
        sys.exit(1)
    print(f"{folder}: {len(files)} windows, {len(windows - seen)} not read by the folders before it")
    seen |= windows

print(f"DRC WINDOWS: {len(seen)} distinct windows over {len(folders)} runs")
