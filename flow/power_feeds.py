#!/usr/bin/env python3
# Supply feed points on the M7 straps

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pitch", type=float, default=40.0, help="feed point pitch in um, both ways")
    parser.add_argument("--out", required=True)
    parser.add_argument("def_file")
    args = parser.parse_args()
    if not Path(args.def_file).is_file():
        print(f"power_feeds: FAIL {args.def_file} is missing")
        return 1
    text = Path(args.def_file).read_text()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    rows = re.findall(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+)", text, re.M)
    core_x0 = min(int(x) for x, y, count, step in rows) / scale
    core_y0 = min(int(y) for x, y, count, step in rows) / scale
    core_x1 = max(int(x) + (int(count) - 1) * int(step) for x, y, count, step in rows) / scale
    core_y1 = max(int(y) for x, y, count, step in rows) / scale

    # Collect the vertical M7 straps of each supply net
    special = text[text.index("\nSPECIALNETS"):text.index("END SPECIALNETS")]
    straps = {}
    for block in re.split(r"\n\s*- ", special)[1:]:
        net = block.split()[0]
        if net not in ("VDD", "VSS"):
            continue
        for x0, y0, x1, y1 in re.findall(r"M7 \d+ \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\S+) (\S+) \)", block):
            if x1 in ("*", x0):
                straps.setdefault(net, set()).add((int(x0) / scale, int(y0) / scale, int(y1) / scale))
    if set(straps) != {"VDD", "VSS"}:
        print("power_feeds: FAIL the DEF lacks M7 straps of VDD or VSS")
        return 1

    # Put a point on the nearest strap of each net at every grid crossing, the grid centred on the core
    columns = int((core_x1 - core_x0) // args.pitch) + 1
    lines = int((core_y1 - core_y0) // args.pitch) + 1
    first_x = (core_x0 + core_x1 - (columns - 1) * args.pitch) / 2
    first_y = (core_y0 + core_y1 - (lines - 1) * args.pitch) / 2
    points = {}
    for net in ("VDD", "VSS"):
        found = set()
        for column in range(columns):
            for line in range(lines):
                x = first_x + column * args.pitch
                y = first_y + line * args.pitch
                reaching = [strap for strap in straps[net] if strap[1] <= y <= strap[2]]
                if reaching:
                    strap = min(reaching, key=lambda strap: (abs(strap[0] - x), strap[0]))
                    found.add((round(strap[0], 3), round(y, 3)))
        points[net] = sorted(found)
        print(f"power_feeds: {net} {len(found)} points on {len(straps[net])} M7 straps")

    # Write the sign-off table
    out = [f"# Supply feed points on the M7 straps at a {args.pitch:g} um pitch, where the bumps land",
           f"# Written by flow/power_feeds.py from {Path(args.def_file).name}", "", "[power]"]
    for net in ("VDD", "VSS"):
        out.append(f"sources.{net} = [")
        out += [f'  ["M7", {x:.3f}, {y:.3f}],' for x, y in points[net]]
        out.append("]")
    Path(args.out).write_text("\n".join(out) + "\n")
    print(f"power_feeds: wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
