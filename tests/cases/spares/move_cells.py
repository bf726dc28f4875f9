#!/usr/bin/env python3
# Faulty copy of a DEF for the spare check

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--prefix", required=True, help="start of the names of the components to move")
    parser.add_argument("--dx", type=float, default=0.0, help="move in x, um")
    parser.add_argument("--dy", type=float, default=0.0, help="move in y, um")
    parser.add_argument("--mirror", help="reflect them through the mean place of the components starting so")
    parser.add_argument("def_file")
    args = parser.parse_args()

    text = Path(args.def_file).read_text()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))

    def placements(prefix):
        name = re.escape(prefix).replace(r"\[", r"\\?\[").replace(r"\]", r"\\?\]")
        return re.compile(r"^(\s*- " + name + r"\S* \S+ .*?(?:PLACED|FIXED|FIRM) \( )(-?\d+) (-?\d+)( \).*)$", re.M)

    # Find the point to reflect through
    centre = None
    if args.mirror:
        places = [(int(match.group(2)), int(match.group(3))) for match in placements(args.mirror).finditer(text)]
        if not places:
            print(f"move_cells: no component starting with {args.mirror}", file=sys.stderr)
            return 1
        centre = (sum(x for x, _ in places) / len(places), sum(y for _, y in places) / len(places))

    # Move every matching component
    step = (round(args.dx * units), round(args.dy * units))
    moved = 0

    def move(match):
        nonlocal moved
        moved += 1
        x, y = int(match.group(2)), int(match.group(3))
        if centre:
            x, y = round(2 * centre[0] - x), round(2 * centre[1] - y)
        return f"{match.group(1)}{x + step[0]} {y + step[1]}{match.group(4)}"

    text = placements(args.prefix).sub(move, text)
    if not moved:
        print(f"move_cells: no component starting with {args.prefix}", file=sys.stderr)
        return 1
    print(f"move_cells: moved {moved} components starting with {args.prefix}", file=sys.stderr)
    sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
