#!/usr/bin/env python3
# Layers above M7 in the GDS

import argparse
import re
import sys
from pathlib import Path

import klayout.db as db

BANNED = ("V7", "M8", "V8", "M9", "V9")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit-lyt", required=True, help="the full kit's KLayout technology, which still names M8 and M9")
    parser.add_argument("--top", default="tbm")
    parser.add_argument("gds")
    args = parser.parse_args()
    for path in (args.kit_lyt, args.gds):
        if not Path(path).is_file():
            print(f"check_top_layers: FAIL {path} is missing")
            return 1

    # Find the GDS numbers of the banned layers in the kit's layer map
    text = Path(args.kit_lyt).read_text()
    numbers = {}
    for name, number in re.findall(r"'(\w+) : (\d+)/\d+'", text):
        if name in BANNED:
            numbers[int(number)] = name
    if set(numbers.values()) != set(BANNED):
        print(f"check_top_layers: FAIL the kit's layer map lacks {' '.join(sorted(set(BANNED) - set(numbers.values())))}")
        return 1

    # Count shapes on those layers, any datatype, through the whole hierarchy
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        print(f"check_top_layers: FAIL no cell {args.top} in {args.gds}")
        return 1
    found = {}
    total = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        count = 0
        shapes = top.begin_shapes_rec(index)
        while not shapes.at_end():
            count += 1
            shapes.next()
        total += count
        if info.layer in numbers and count:
            found[f"{numbers[info.layer]} ({info.layer}/{info.datatype})"] = count
    print(f"check_top_layers: {total} shapes read from {args.gds}")
    for layer, count in sorted(found.items()):
        print(f"check_top_layers: FAIL {count} shapes on {layer}")
    if found or not total:
        print("check_top_layers: FAIL")
        return 1
    print(f"check_top_layers: no shape on {', '.join(BANNED)}")
    print("check_top_layers: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
