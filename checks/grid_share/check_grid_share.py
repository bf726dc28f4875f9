#!/usr/bin/env python3
# Supply grid share of the M6 and M7 tracks

import argparse
import re
import sys
from pathlib import Path


def layer_rules(lef_text, layer):
    block = re.search(rf"^LAYER {layer}\b(.*?)^END {layer}\b", lef_text, re.S | re.M).group(1)
    width = float(re.search(r"^\s*WIDTH ([\d.]+) ;", block, re.M).group(1))
    table = re.findall(r"WIDTH ([\d.]+) ([\d.]+)", block)
    return width, [(float(low), float(spacing)) for low, spacing in table]


def spacing_for(table, width):
    spacing = 0.0
    for low, value in table:
        if width >= low:
            spacing = value
    return spacing


def merged_length(intervals):
    length = 0.0
    end = None
    for low, high in sorted(intervals):
        if end is None or low > end:
            length += high - low
            end = high
        elif high > end:
            length += high - end
            end = high
    return length


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True, help="technology LEF")
    parser.add_argument("--limit", type=float, default=25.0, help="largest share in percent")
    parser.add_argument("def_file")
    args = parser.parse_args()
    for path in (args.lef, args.def_file):
        if not Path(path).is_file():
            print(f"check_grid_share: FAIL {path} is missing")
            return 1
    lef = Path(args.lef).read_text()
    text = Path(args.def_file).read_text()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))

    # Core from the rows
    rows = [(int(x) / scale, int(y) / scale, (int(x) + (int(count) - 1) * int(step)) / scale)
            for x, y, count, step in re.findall(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+)", text, re.M)]
    if not rows or "\nSPECIALNETS" not in text:
        print("check_grid_share: FAIL the DEF has no rows or no supply wiring")
        return 1
    core = (min(row[0] for row in rows), min(row[1] for row in rows),
            max(row[2] for row in rows), max(row[1] for row in rows) + 0.27)

    # Supply stripes by layer: centre across the tracks, width, and extent along them
    special = text[text.index("\nSPECIALNETS"):text.index("END SPECIALNETS")]
    stripes = {"M6": [], "M7": []}
    for layer, width, x0, y0, x1, y1 in re.findall(
            r"(M[67]) (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)", special):
        x1 = x0 if x1 == "*" else x1
        y1 = y0 if y1 == "*" else y1
        x0, y0, x1, y1 = (int(value) / scale for value in (x0, y0, x1, y1))
        if layer == "M6":
            stripes[layer].append((y0, int(width) / scale, min(x0, x1), max(x0, x1)))
        else:
            stripes[layer].append((x0, int(width) / scale, min(y0, y1), max(y0, y1)))

    # Tracks from the DEF, in the core
    # A track is taken if a stripe lies within a wire's reach of it anywhere along the core,
    # because a wire that crosses the bank row needs the track over every bank. The share of
    # the track length that stripes cover is given beside it.
    faults = 0
    for layer, axis in (("M6", "Y"), ("M7", "X")):
        wire, table = layer_rules(lef, layer)
        match = re.search(rf"^TRACKS {axis} (-?\d+) DO (\d+) STEP (\d+) .*LAYER {layer}\b", text, re.M)
        if not match:
            print(f"check_grid_share: FAIL no {axis} tracks for {layer} in the DEF")
            return 1
        start, count, step = (int(value) for value in match.groups())
        low, high = (core[1], core[3]) if axis == "Y" else (core[0], core[2])
        along_low, along_high = (core[0], core[2]) if axis == "Y" else (core[1], core[3])
        tracks = [(start + index * step) / scale for index in range(count)]
        tracks = [track for track in tracks if low <= track <= high]
        taken = 0
        blocked = 0.0
        for track in tracks:
            spans = []
            for centre, width, begin, end in stripes[layer]:
                reach = width / 2 + spacing_for(table, max(width, wire)) + wire / 2
                if abs(track - centre) < reach:
                    spans.append((max(begin, along_low), min(end, along_high)))
            spans = [span for span in spans if span[1] > span[0]]
            if spans:
                taken += 1
            blocked += merged_length(spans)
        share = 100.0 * taken / len(tracks)
        length_share = 100.0 * blocked / (len(tracks) * (along_high - along_low))
        print(f"check_grid_share: {layer} {len(stripes[layer])} supply stripes, {taken} of {len(tracks)} tracks taken "
              f"({share:.1f}%, limit {args.limit:.0f}%), {length_share:.1f}% of the track length covered")
        if share > args.limit:
            print(f"check_grid_share: FAIL {layer} track share {share:.1f}% is over {args.limit:.0f}%")
            faults += 1
    print("check_grid_share: FAIL" if faults else "check_grid_share: PASS")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
