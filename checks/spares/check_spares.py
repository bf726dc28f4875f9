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
ARBITER = re.compile(r"^gen_bank\[(\d+)\]\.u_bank\.u_arbiter\.")
PAIR = re.compile(r"^pair(\d+)$")
# A buffer beside the arbiters drives at most this many of them
ARBITERS_PER_BUFFER = 3
# Pins of a free spare flop that are not tied: its clock, scan enable and scan path
FREE_PINS = {"dff": {"CLK", "SE", "SI", "QN"}}


def say(text):
    print(f"check_spares: {text}", flush=True)


def read_settings(path):
    """Return the flow's settings, a braced value over several lines joined into one."""
    settings, name, value, depth = {}, None, "", 0
    for line in Path(path).read_text().splitlines():
        if name is None:
            match = re.match(r"^set\s+(\w+)\s+(.*?)\s*$", line)
            if not match:
                continue
            name, value = match.group(1), match.group(2)
        else:
            value += " " + line.strip()
        depth = value.count("{") - value.count("}")
        if depth <= 0:
            settings[name] = value.strip().strip("{}").strip()
            name = None
    return settings


def manhattan(point, box):
    x, y = point
    x0, y0, x1, y1 = box
    return max(x0 - x, 0, x - x1) + max(y0 - y, 0, y - y1)


def mean(points):
    return (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))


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
    parser.add_argument("--settings", required=True, help="the flow's settings, for the targeted spares")
    parser.add_argument("--report", help="table of the free spares by region and type")
    parser.add_argument("def_file")
    args = parser.parse_args()

    failures = []
    for path in [args.def_file, args.settings] + args.lef:
        if not Path(path).is_file():
            say(f"FAIL {path} is missing")
            return 1
    settings = read_settings(args.settings)
    try:
        decode_prefix = settings["spare_decode_registers"]
        decode_kinds = settings["spare_decode_mix"].split()[0::3]
        decode_distance = float(settings["spare_decode_distance"])
        pair_distance = float(settings["spare_pair_distance"])
        arbiter_radius = float(settings["spare_arbiter_radius"])
        minimum = settings["spare_arbiter_minimum"].split()
        arbiter_minimum = {kind: int(count) for kind, count in zip(minimum[0::2], minimum[1::2])}
    except (KeyError, ValueError) as error:
        say(f"FAIL the settings lack or garble the targeted spares: {error}")
        return 1
    sizes = read_lef_sizes(args.lef)
    say(f"reading {args.def_file}")
    units, components, pins = read_def(args.def_file)
    say(f"{len(components)} components, {len(pins)} connected pins")

    # Sort the components into spares, logic and the rest, and find the arbiters and decode registers
    spares, logic = {}, []
    arbiters, decode_registers = defaultdict(list), {}
    spare_area = cell_area = 0.0
    for name, (master, x, y) in components.items():
        if master not in sizes:
            say(f"FAIL no LEF size for {master} of {name}")
            return 1
        width, height = sizes[master]
        if master.startswith("fakeram") or PHYSICAL.match(master):
            continue
        cell_area += width * height
        centre = (x / units + width / 2, y / units + height / 2)
        match = SPARE.match(name)
        if match:
            spares[name] = (match.group(1), match.group(2), master, x / units, y / units,
                            x / units + width, y / units + height)
            spare_area += width * height
            continue
        logic.append(centre)
        arbiter = ARBITER.match(name)
        if arbiter:
            arbiters[int(arbiter.group(1))].append(centre)
        elif name.startswith(decode_prefix):
            decode_registers[name] = centre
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
    free, used, free_names = Counter(), Counter(), set()
    clusters = defaultdict(list)
    for name, (region, kind, master, x, y, x1, y1) in spares.items():
        if region not in REGIONS and region != "decode" and not PAIR.match(region):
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
            free_names.add(name)
        elif other:
            used[(region, kind)] += 1
        elif not ties:
            failures.append(f"{name} has no input tied")
        else:
            free[(region, kind)] += 1
            free_names.add(name)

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
    targeted = sorted({region for region, _ in free} - set(REGIONS))
    lines = ["region " + " ".join(kinds)]
    for region in REGIONS + targeted:
        counts = [free[(region, kind)] for kind in kinds]
        lines.append(region + " " + " ".join(str(count) for count in counts))
        if region not in REGIONS:
            continue
        if not sum(counts):
            failures.append(f"region {region} has no free spare")
        if not free[(region, "icg")]:
            failures.append(f"region {region} has no free spare clock gate")

    # Free spares beside the engine registers that decode bank_write, on the arbiters' side
    if len(arbiters) < 2 or len(arbiters) % 2 or not decode_registers:
        failures.append(f"found {len(arbiters)} arbiters and {len(decode_registers)} registers named {decode_prefix}")
        arbiter_centre = None
    else:
        arbiter_centre = mean([point for points in arbiters.values() for point in points])
        free_decode = [name for name, spare in spares.items() if spare[0] == "decode" and name in free_names]
        for kind in decode_kinds:
            if not any(spares[name][1] == kind for name in free_decode):
                failures.append(f"decode cluster has no free {kind}")
        if free_decode:
            box = (min(spares[name][3] for name in free_decode), min(spares[name][4] for name in free_decode),
                   max(spares[name][5] for name in free_decode), max(spares[name][6] for name in free_decode))
            farthest = max(decode_registers, key=lambda name: manhattan(decode_registers[name], box))
            distance = manhattan(decode_registers[farthest], box)
            say(f"decode cluster at {box[0]:.1f} {box[1]:.1f}, {distance:.1f} um from {farthest}")
            if distance > decode_distance:
                failures.append(f"decode cluster is {distance:.1f} um from {farthest}, above {decode_distance} um")
            start = mean(list(decode_registers.values()))
            toward = (arbiter_centre[0] - start[0], arbiter_centre[1] - start[1])
            offset = ((box[0] + box[2]) / 2 - start[0], (box[1] + box[3]) / 2 - start[1])
            if offset[0] * toward[0] + offset[1] * toward[1] <= 0:
                failures.append("decode cluster lies on the side away from the arbiters")

    # A free buffer beside both arbiters of each bank pair, none nearest to more than three arbiters
    if arbiter_centre:
        buffers = {name: spare[3:7] for name, spare in spares.items()
                   if PAIR.match(spare[0]) and spare[1] == "buf4" and name in free_names}
        for pair in range(len(arbiters) // 2):
            own = [name for name in buffers if spares[name][0] == f"pair{pair}"]
            if not own:
                failures.append(f"pair {pair} has no free buf4 beside its arbiters")
                continue
            for bank in (2 * pair, 2 * pair + 1):
                distance = min(manhattan(mean(arbiters[bank]), buffers[name]) for name in own)
                say(f"pair {pair} buffer {distance:.1f} um from arbiter {bank}")
                if distance > pair_distance:
                    failures.append(f"pair {pair} buffer lies {distance:.1f} um from arbiter {bank}, above {pair_distance} um")
        served = Counter()
        for bank, points in sorted(arbiters.items()):
            if buffers:
                served[min(buffers, key=lambda name: manhattan(mean(points), buffers[name]))] += 1
        for name, count in sorted(served.items()):
            if count > ARBITERS_PER_BUFFER:
                failures.append(f"{name} is the nearest buffer of {count} arbiters, above {ARBITERS_PER_BUFFER}")

    # As many free spares of each kind near the arbiters as release 1.2 had there
    if arbiter_centre:
        near = Counter()
        for name in free_names:
            region, kind, master, x0, y0, x1, y1 = spares[name]
            if abs((x0 + x1) / 2 - arbiter_centre[0]) + abs((y0 + y1) / 2 - arbiter_centre[1]) <= arbiter_radius:
                near[kind] += 1
        say(f"{sum(near.values())} free spares within {arbiter_radius} um of the arbiters at "
            f"{arbiter_centre[0]:.1f} {arbiter_centre[1]:.1f}: " + ", ".join(f"{kind} {near[kind]}" for kind in sorted(near)))
        for kind, count in arbiter_minimum.items():
            if near[kind] < count:
                failures.append(f"only {near[kind]} free {kind} within {arbiter_radius} um of the arbiters, {count} wanted")

    # Count the leaf buffers that drive spare flops alone
    flop_nets = defaultdict(set)
    for (inst, pin), net in pins.items():
        if inst in spares and spares[inst][1] == "dff" and pin == "CLK":
            flop_nets[net].add(inst)
    others = defaultdict(set)
    for (inst, pin), net in pins.items():
        if net in flop_nets and inst not in flop_nets[net]:
            others[net].add(inst)
    alone = sorted(next(iter(others[net])) for net in flop_nets if len(others[net]) == 1)
    say(f"{len(alone)} clock drivers serve spare flops alone" + (": " + ", ".join(alone) if alone else ""))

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
