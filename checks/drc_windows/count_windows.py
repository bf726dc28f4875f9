#!/usr/bin/env python3
"""Count the distinct windows that several DRC draws of the sign-off run covered.

Each draw leaves one clipped GDS a window (windowN.gds) in its output folder. A window is
named by the bounding boxes of its shapes on each layer, the die's boundary layer left out, so
the same window drawn twice counts once and two different windows never match. The script
stops with an error on a folder without windows, on a window that cannot be read, and on a
window without shapes.

Usage: count_windows.py DRC_FOLDER [DRC_FOLDER ...]
Needs the klayout Python module.
"""

import glob
import os
import sys

import klayout.db as kdb

BOUNDARY_LAYER = (235, 0)


def window_signature(path):
    layout = kdb.Layout()
    layout.read(path)
    top = layout.top_cell()
    boxes = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if (info.layer, info.datatype) == BOUNDARY_LAYER:
            continue
        region = kdb.Region(top.begin_shapes_rec(index))
        if not region.is_empty():
            box = region.bbox()
            boxes.append((info.layer, info.datatype, box.left, box.bottom, box.right, box.top))
    if not boxes:
        raise SystemExit(f"count_windows: {path} has no shapes")
    return tuple(sorted(boxes))


def main(folders):
    if not folders:
        raise SystemExit(__doc__)
    seen = set()
    for folder in folders:
        paths = sorted(glob.glob(os.path.join(folder, "window*.gds")))
        if not paths:
            raise SystemExit(f"count_windows: no window*.gds in {folder}")
        centres = {window_signature(path) for path in paths}
        new = len(centres - seen)
        seen |= centres
        print(f"count_windows: {folder}: {len(paths)} windows, {len(centres)} distinct, {new} not in an earlier draw")
    print(f"count_windows: {len(seen)} distinct windows in {len(folders)} draws")


if __name__ == "__main__":
    main(sys.argv[1:])
