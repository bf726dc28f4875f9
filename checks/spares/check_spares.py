#!/usr/bin/env python3
# Spare cell check

import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

REGIONS = ["north", "centre", "south", "channel0", "channel1", "channel2", "channel3", "west"]
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
SPARE = re.compile(r"^spare_([a-z0-9]+)_([a-z0-9]+)_(\d+)$")
# Pins of a free spare flop that are not tied: its clock, scan enable and scan path
FREE_PINS = {"dff": {"CLK", "SE", "SI", "QN"}}


def say(text):
    print(f"check_spares: {text}", flush=True)


def read_lef_sizes(paths):
    sizes, macro = {}, None
    for path in paths:
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and words[:2] == ["END", macro]:
                macro = None
    return sizes


def read_def(path):
    """Return units, components {name: (master, x, y)} and pin nets {(inst, pin): net}."""
    units, components, pins = 1000, {}, {}
    section, statement = None, []
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = int(words[3])
            elif words[0] in ("COMPONENTS", "NETS", "SPECIALNETS") and section is None:
                section = words[0]
                continue
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section not in ("COMPONENTS", "NETS"):
                continue
            statement += words
            if words[-1] != ";":
                continue
            if section == "COMPONENTS" and statement[0] == "-":
                name, master = statement[1].replace("\\", ""), statement[2]
                if "(" in statement:
                    at = statement.index("(")
                    components[name] = (master, int(statement[at + 1]), int(statement[at + 2]))
            elif section == "NETS" and statement[0] == "-":
                net = statement[1].replace("\\", "")
                index = 2
                while index < len(statement) and statement[index] == "(":
                    inst, pin = statement[index + 1].replace("\\", ""), statement[index + 2]
                    if inst != "PIN":
                        pins[(inst, pin)] = net
                    index += 4
            statement = []
    return units, components, pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files of the cells")
    parser.add_argument("--reach", type=float, default=15.0, help="largest distance to a cluster, um")
    parser.add_argument("--share", type=float, default=2.0, help="largest share of the cell area, percent")
    parser.add_argument("--report", help="table of the free spares by region and type")
    parser.add_argument("def_file")
    args = parser.parse_args()

    failures = []
    for path in [args.def_file] + args.lef:
        if not Path(path).is_file():
            say(f"FAIL {path} is missing")
            return 1
    sizes = read_lef_sizes(args.lef)
    say(f"reading {args.def_file}")
    units, components, pins = read_def(args.def_file)
    say(f"{len(components)} components, {len(pins)} connected pins")

    # Sort the components into spares, logic and the rest
    spares, logic = {}, []
    spare_area = cell_area = 0.0
    for name, (master, x, y) in components.items():
        if master not in sizes:
            say(f"FAIL no LEF size for {master} of {name}")
            return 1
        width, height = sizes[master]
        if master.startswith("fakeram") or PHYSICAL.match(master):
            continue
        cell_area += width * height
        match = SPARE.match(name)
        if match:
            spares[name] = (match.group(1), match.group(2), master, x / units, y / units,
                            x / units + width, y / units + height)
            spare_area += width * height
        else:
            logic.append((x / units + width / 2, y / units + height / 2))
    if not spares:
        say("FAIL no spare cells")
        return 1
    share = 100.0 * spare_area / cell_area
    say(f"{len(spares)} spare cells, {spare_area:.1f} um2, {share:.2f}% of {cell_area:.1f} um2 of cells")
    if share > args.share:
        failures.append(f"spares take {share:.2f}% of the cell area, above {args.share}%")

    # Find which spares are free, used or wrongly tied
    pins_of = defaultdict(dict)
    for (inst, pin), net in pins.items():
        if inst in spares:
            pins_of[inst][pin] = net
    tie_nets = {pins_of[name].get("L") for name, spare in spares.items() if spare[1] == "tie"}
    tie_nets.discard(None)
    free, used = Counter(), Counter()
    clusters = defaultdict(list)
    for name, (region, kind, master, x, y, x1, y1) in spares.items():
        if region not in REGIONS:
            failures.append(f"{name} is in no region of the plan")
        if kind == "tie":
            continue
        connected = pins_of[name]
        ties = {pin for pin, net in connected.items() if net in tie_nets}
        other = {pin for pin in connected if pin not in ties and pin not in FREE_PINS.get(kind, set())}
        for net in {connected[pin] for pin in ties}:
            clusters[net].append((x, y, x1, y1))
        if kind == "dff" and "D" not in ties:
            used[(region, kind)] += 1
        elif kind == "dff":
            free[(region, kind)] += 1
        elif other:
            used[(region, kind)] += 1
        elif not ties:
            failures.append(f"{name} has no input tied")
        else:
            free[(region, kind)] += 1

    # Measure the reach from the centre of every logic cell to the box of the nearest cluster
    boxes = [(min(c[0] for c in cells), min(c[1] for c in cells), max(c[2] for c in cells), max(c[3] for c in cells))
             for cells in clusters.values()]
    say(f"{len(boxes)} clusters of free spares, measuring the reach of {len(logic)} logic cells")
    worst, worst_cell = 0.0, None
    bucket = args.reach
    grid = defaultdict(list)
    for box in boxes:
        grid[(int((box[0] + box[2]) / 2 // bucket), int((box[1] + box[3]) / 2 // bucket))].append(box)
    for x, y in logic:
        best = None
        home = (int(x // bucket), int(y // bucket))
        for ring in range(0, 40):
            for gx in range(home[0] - ring, home[0] + ring + 1):
                for gy in range(home[1] - ring, home[1] + ring + 1):
                    if max(abs(gx - home[0]), abs(gy - home[1])) != ring:
                        continue
                    for x0, y0, x1, y1 in grid.get((gx, gy), []):
                        distance = max(x0 - x, 0, x - x1) + max(y0 - y, 0, y - y1)
                        best = distance if best is None else min(best, distance)
            if best is not None and best <= (ring - 1) * bucket:
                break
        if best is None:
            failures.append("no cluster of free spares at all")
            break
        if best > worst:
            worst, worst_cell = best, (x, y)
    if worst_cell:
        say(f"largest distance from a logic cell to a cluster {worst:.1f} um, at {worst_cell[0]:.1f} {worst_cell[1]:.1f}")
    if worst > args.reach:
        failures.append(f"a logic cell lies {worst:.1f} um from its nearest cluster, above {args.reach} um")

    # Every region keeps spares of every type
    kinds = sorted({kind for _, kind in free} | {kind for _, kind in used})
    lines = ["region " + " ".join(kinds)]
    for region in REGIONS:
        counts = [free[(region, kind)] for kind in kinds]
        lines.append(region + " " + " ".join(str(count) for count in counts))
        if not sum(counts):
            failures.append(f"region {region} has no free spare")
        if not free[(region, "icg")]:
            failures.append(f"region {region} has no free spare clock gate")
    for line in lines:
        say(line)
    if used:
        say("used spares: " + ", ".join(f"{region} {kind} {count}" for (region, kind), count in sorted(used.items())))
    if args.report:
        Path(args.report).write_text("\n".join(lines) + "\n")

    for failure in failures:
        say(f"FAIL {failure}")
    say("FAIL" if failures else "PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
