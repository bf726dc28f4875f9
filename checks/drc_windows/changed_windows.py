#!/usr/bin/env python3
"""Find the DRC windows that hold an ECO's changed nets, and which draws checked them.

The sign-off deck checks a die of 10 um windows on a share of them per draw. The die is cut
into ceil(width / 10) by ceil(height / 10) equal windows, numbered by column and row from the
lower left. A drawn window (windowN.gds of a draw's folder) is placed in that grid by the
median centre of its small shapes, because it also holds every long shape that crosses it. A
changed net's wires and vias come from the DEF, and a window holds the net where one of its
segments or vias touches the window.

The script lists every window that holds a changed net, with the draws that checked it, and
exits 1 while any of them is unchecked. It stops with an error on a folder without windows, a
window that cannot be placed, or a changed net missing from the DEF.

Usage: changed_windows.py --def ECO.def --changed changed_nets.txt [--out REPORT] DRAW [DRAW ...]
Needs the klayout Python module.
"""

import argparse
import glob
import math
import os
import re
import statistics
import sys

import klayout.db as kdb

BOUNDARY_LAYER = 235
WINDOW_UM = 10.0
SMALL_UM = 1.0


def read_changed(path):
    names = []
    with open(path) as stream:
        for line in stream:
            if line.startswith("#") or not line.strip():
                continue
            names.append(line.split()[0].replace("\\", ""))
    return names


def read_def(path, wanted):
    """Die area and the wiring of the wanted nets, as boxes in um."""
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    section = text[text.index("\nNETS "):text.index("END NETS")]
    boxes = {}
    for statement in section.split(";"):
        header = re.match(r"\s*-\s+(\S+)", statement)
        if not header:
            continue
        name = header.group(1).replace("\\", "")
        if name not in wanted:
            continue
        shapes = []
        for segment in re.finditer(r"(?:ROUTED|NEW)\s+\S+\s+((?:\(\s*[-\d*]+\s+[-\d*]+(?:\s+-?\d+)?\s*\)\s*)+)(\S+)?", statement):
            points = []
            for x, y in re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)", segment.group(1)):
                previous = points[-1] if points else (None, None)
                x = previous[0] if x == "*" else int(x) / units
                y = previous[1] if y == "*" else int(y) / units
                points.append((x, y))
            xs = [point[0] for point in points]
            ys = [point[1] for point in points]
            shapes.append((min(xs), min(ys), max(xs), max(ys)))
        boxes[name] = shapes
    return die, boxes


def place_window(path, columns, rows, width, height, origin):
    """Column and row of a drawn window, from the median centre of its small shapes."""
    layout = kdb.Layout()
    layout.read(path)
    top = layout.top_cell()
    unit = layout.dbu
    xs, ys = [], []
    for index in layout.layer_indexes():
        if layout.get_info(index).layer == BOUNDARY_LAYER:
            continue
        shapes = top.begin_shapes_rec(index)
        while not shapes.at_end():
            box = shapes.shape().bbox().transformed(shapes.trans())
            if box.width() * unit < SMALL_UM and box.height() * unit < SMALL_UM:
                xs.append(box.center().x * unit)
                ys.append(box.center().y * unit)
            shapes.next()
    if not xs:
        raise SystemExit(f"changed_windows: {path} has no small shapes to place it by")
    column = int((statistics.median(xs) - origin[0]) // width)
    row = int((statistics.median(ys) - origin[1]) // height)
    if not (0 <= column < columns and 0 <= row < rows):
        raise SystemExit(f"changed_windows: {path} lies outside the die")
    return column, row


def draw_label(folder):
    path = os.path.normpath(os.path.abspath(folder))
    if os.path.basename(path) == "drc":
        path = os.path.dirname(path)
    return os.path.basename(path)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--changed", required=True)
    parser.add_argument("--out")
    parser.add_argument("draws", nargs="+")
    args = parser.parse_args()

    # Read the changed nets and the die
    changed = read_changed(args.changed)
    die, boxes = read_def(args.def_path, set(changed))
    missing = [name for name in changed if name not in boxes]
    if missing:
        raise SystemExit(f"changed_windows: {len(missing)} changed nets are not in {args.def_path}, first {missing[0]}")
    origin = (die[0], die[1])
    columns = math.ceil((die[2] - die[0]) / WINDOW_UM)
    rows = math.ceil((die[3] - die[1]) / WINDOW_UM)
    width = (die[2] - die[0]) / columns
    height = (die[3] - die[1]) / rows
    print(f"changed_windows: die cut into {columns} x {rows} windows of {width:.2f} x {height:.2f} um")

    # Map each changed net's wiring onto windows
    holding = {}
    for name, shapes in boxes.items():
        for left, bottom, right, top in shapes:
            for column in range(int((left - origin[0]) // width), int((right - origin[0]) // width) + 1):
                for row in range(int((bottom - origin[1]) // height), int((top - origin[1]) // height) + 1):
                    holding.setdefault((column, row), set()).add(name)
    wired = sum(1 for shapes in boxes.values() if shapes)
    print(f"changed_windows: {len(changed)} changed nets, {wired} with wiring, in {len(holding)} windows")

    # Place every drawn window
    drawn = {}
    for folder in args.draws:
        paths = sorted(glob.glob(os.path.join(folder, "window*.gds")))
        if not paths:
            raise SystemExit(f"changed_windows: no window*.gds in {folder}")
        for path in paths:
            drawn.setdefault(place_window(path, columns, rows, width, height, origin), []).append(folder)
        print(f"changed_windows: {folder}: {len(paths)} windows placed")

    # Report the windows that hold changed nets
    lines = ["# column row x_um y_um nets draws"]
    unchecked = []
    for window in sorted(holding):
        column, row = window
        draws = drawn.get(window, [])
        if not draws:
            unchecked.append(window)
        lines.append(f"{column} {row} {origin[0] + column * width:.2f} {origin[1] + row * height:.2f} "
                     f"{len(holding[window])} {','.join(draw_label(folder) for folder in draws) or 'none'}")
    if args.out:
        with open(args.out, "w") as stream:
            stream.write("\n".join(lines) + "\n")
    for window in unchecked:
        print(f"changed_windows: unchecked window column {window[0]} row {window[1]} with {len(holding[window])} changed nets")
    checked = len(holding) - len(unchecked)
    print(f"changed_windows: {checked} of {len(holding)} windows with changed nets checked in {len(args.draws)} draws")
    if unchecked:
        print("changed_windows: FAIL")
        sys.exit(1)
    print("changed_windows: PASS")


if __name__ == "__main__":
    main()
