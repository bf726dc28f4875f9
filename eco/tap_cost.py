#!/usr/bin/env python3
# Estimated and measured cost of the patch's taps on base nets

import argparse
import json
import re

# Load delay of a driver of drive strength 1 at the slow corner, wire capacitance on M2 to M5,
# and the input capacitance of a spare gate, as the plan's section "Reach and pitch" gives them
PS_PER_FF_X1 = 5.0
FF_PER_UM = 0.173
PIN_FF = 0.6


def say(message):
    print(f"tap_cost: {message}", flush=True)


def read_def_places(path, names):
    places = {}
    with open(path) as stream:
        text = stream.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)\s+[^;]*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", section):
        name = match.group(1).replace("\\", "")
        if name in names:
            places[name] = (int(match.group(3)) / units, int(match.group(4)) / units)
    return places


def read_table(path):
    rows = {}
    with open(path) as stream:
        for line in stream:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            rows[fields[0]] = fields
    return rows


def drive(master):
    match = re.search(r"x(\d+)", master.split("_ASAP7")[0])
    return int(match.group(1)) if match else 1


def main():
    parser = argparse.ArgumentParser(description="Estimate and measure what the patch's taps cost the base nets")
    parser.add_argument("--patch", required=True)
    parser.add_argument("--taps", required=True, help="tap_slack.txt of the base")
    parser.add_argument("--spares", required=True, help="spares_used.txt of the ECO layout")
    parser.add_argument("--def", dest="def_path", required=True, help="base DEF")
    parser.add_argument("--base-timing", help="timing_base.txt of the ECO layout")
    parser.add_argument("--eco-timing", help="timing_eco.txt of the ECO layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Read the patch, the base slack of each tapped net and the spare of each gate
    patch = json.load(open(args.patch))
    taps = read_table(args.taps)
    spare_of = {fields[0]: fields[1] for fields in read_table(args.spares).values()}
    gates = {gate["name"]: gate for gate in patch["gates"]}
    drivers = {fields[1] for fields in taps.values()}
    places = read_def_places(args.def_path, drivers | set(spare_of.values()))
    base_timing = read_table(args.base_timing) if args.base_timing else {}
    eco_timing = read_table(args.eco_timing) if args.eco_timing else {}

    # Estimate each tap from its driver's strength and the distance to the spare that it feeds
    lines = ["# net driver_master slack_before_ps spare_distance_um estimated_cost_ps slack_base_ps slack_eco_ps change_ps gates"]
    worst_margin = None
    for net, fields in sorted(taps.items(), key=lambda item: float(item[1][4]) if item[1][4] != "none" else 1e9):
        driver, master, slack = fields[1], fields[2], fields[4]
        if driver not in places:
            raise SystemExit(f"tap_cost: driver {driver} of {net} is not placed in {args.def_path}")
        cost = 0.0
        distances = []
        for gate in fields[-1].split(","):
            spare = spare_of.get(gate)
            if spare is None or spare not in places:
                raise SystemExit(f"tap_cost: gate {gate} has no placed spare")
            distance = abs(places[spare][0] - places[driver][0]) + abs(places[spare][1] - places[driver][1])
            distances.append(distance)
            cost += PS_PER_FF_X1 / drive(master) * (PIN_FF + FF_PER_UM * distance)
        before = base_timing.get(net, [None, "none"])[1]
        after = eco_timing.get(net, [None, "none"])[1]
        change = f"{float(after) - float(before):.1f}" if "none" not in (before, after) else "none"
        if slack != "none":
            margin = float(slack) - cost
            worst_margin = margin if worst_margin is None else min(worst_margin, margin)
        lines.append(f"{net} {master.split('_ASAP7')[0]} {slack} {max(distances):.1f} {cost:.1f} {before} {after} {change} "
                     f"{fields[-1]}")
    with open(args.out, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    say(f"{len(taps)} tapped nets; smallest slack left after the estimated cost {worst_margin:.1f} ps; table in {args.out}")
    if worst_margin is not None and worst_margin < 0:
        say("FAIL a tapped net's slack is smaller than its estimated cost")
        raise SystemExit(1)


if __name__ == "__main__":
    main()
