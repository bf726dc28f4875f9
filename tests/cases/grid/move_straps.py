#!/usr/bin/env python3
# Copy of a DEF with some supply straps moved

import argparse
import re
import sys
from pathlib import Path

STRIPE = re.compile(r"\b(M\d) (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--layer", required=True)
    parser.add_argument("--x0", type=float, default=-1e9, help="window in um, straps wholly inside move")
    parser.add_argument("--x1", type=float, default=1e9)
    parser.add_argument("--dy", type=float, default=0.0, help="shift of horizontal straps in um")
    parser.add_argument("--stretch", type=float, default=1.0, help="scale of vertical straps' x about --origin")
    parser.add_argument("--origin", type=float, default=0.0)
    parser.add_argument("def_file")
    args = parser.parse_args()
    text = Path(args.def_file).read_text()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    start = text.index("\nSPECIALNETS")
    end = text.index("END SPECIALNETS")
    moved = 0

    # Move the straps that lie in the window
    def move(match):
        nonlocal moved
        layer, width, x0, y0, x1, y1 = match.groups()
        x1_value = int(x0) if x1 == "*" else int(x1)
        if layer != args.layer or min(int(x0), x1_value) < args.x0 * scale or max(int(x0), x1_value) > args.x1 * scale:
            return match.group(0)
        moved += 1
        if y1 == "*" or y1 == y0:
            y = int(y0) + round(args.dy * scale)
            return f"{layer} {width} + SHAPE STRIPE ( {x0} {y} ) ( {x1} {'*' if y1 == '*' else y} )"
        x = round(args.origin * scale + (int(x0) - args.origin * scale) * args.stretch)
        return f"{layer} {width} + SHAPE STRIPE ( {x} {y0} ) ( {'*' if x1 == '*' else x} {y1} )"

    special = STRIPE.sub(move, text[start:end])
    sys.stdout.write(text[:start] + special + text[end:])
    print(f"move_straps: {moved} {args.layer} straps moved", file=sys.stderr)
    return 0 if moved else 1


if __name__ == "__main__":
    sys.exit(main())
