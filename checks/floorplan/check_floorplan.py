#!/usr/bin/env python3
# Floorplan and placement check

import argparse
import re
import sys
from pathlib import Path

FLOW_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
NORTH_PORTS = ("px",)
SOUTH_PORTS = ("m_axi_",)
WEST_PORTS = ("desc_", "ring_", "rst_n", "scan_", "clk")


def read_settings(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"^set\s+(\w+)\s+(.+?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2).strip("{}")
    return settings


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", path.read_text(), re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def read_def(path):
    text = Path(path).read_text()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    design = {"scale": scale}
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = [int(value) / scale for value in die.groups()]
    design["rows"] = []
    for match in re.finditer(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(value) for value in match.groups())
        width = (count_x - 1) * step_x if count_x > 1 else 0
        design["rows"].append((x / scale, y / scale, (x + width) / scale, y / scale))
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    design["components"] = []
    for match in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", components, re.M | re.S):
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", rest)
        status, x, y, orient = (place.group(1), int(place.group(2)) / scale, int(place.group(3)) / scale,
                                place.group(4)) if place else ("UNPLACED", 0, 0, "N")
        design["components"].append({"name": name, "master": master, "status": status,
                                     "x": x, "y": y, "orient": orient})
    pins = text[text.index("\nPINS"):text.index("END PINS")]
    design["pins"] = []
    for match in re.finditer(r"^\s*- (\S+) \+ NET.*?;", pins, re.M | re.S):
        block = match.group(0)
        layer = re.search(r"\+ LAYER (\S+)", block)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", block)
        if layer and place:
            design["pins"].append({"name": match.group(1), "layer": layer.group(1),
                                   "x": int(place.group(1)) / scale, "y": int(place.group(2)) / scale})
    design["special_layers"] = set(re.findall(r"(?:ROUTED|NEW) (M\d+|V\d+|Pad)\b", text))
    design["straps"] = []
    special = text[text.index("\nSPECIALNETS"):text.index("END SPECIALNETS")] if "\nSPECIALNETS" in text else ""
    for match in re.finditer(r"(M\d) (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\S+) (\S+) \)", special):
        layer, width, x0, y0, x1, y1 = match.groups()
        x1 = x0 if x1 == "*" else x1
        y1 = y0 if y1 == "*" else y1
        design["straps"].append((layer, int(width) / scale, int(x0) / scale, int(y0) / scale,
                                 int(x1) / scale, int(y1) / scale))
    return design


def core_box(design):
    rows = design["rows"]
    return (min(row[0] for row in rows), min(row[1] for row in rows))


def check(args):
    faults = []

    def expect(condition, text):
        print(f"check_floorplan: {'ok  ' if condition else 'FAIL'} {text}")
        if not condition:
            faults.append(text)

    settings = read_settings(args.settings)
    platform = Path(args.platform)
    tech_lef = next(platform.glob("lef/asap7_tech_*.lef"))
    sizes = read_lef_sizes(sorted(platform.glob("lef/*.lef")))
    floorplan = read_def(args.floorplan)
    placed = read_def(args.placed)
    halo = float(settings["macro_halo"])
    target = float(settings["target_utilization"])

    # Core outline from the die and its margin
    margin = float(settings["core_margin"])
    die_x0, die_y0, die_x1, die_y1 = floorplan["die"]
    core = (die_x0 + margin, die_y0 + margin, die_x1 - margin, die_y1 - margin)
    core_width = core[2] - core[0]
    core_height = core[3] - core[1]
    print(f"check_floorplan: core {core_width:.2f} x {core_height:.2f} um")
    expect(abs(core_width / core_height - 2.0) < 0.01, f"outline is 2:1, wider than tall ({core_width / core_height:.3f})")

    # Utilization at the start, cells and macros over core
    def utilization(design, with_taps):
        area = 0.0
        for component in design["components"]:
            if not with_taps and component["master"].startswith("TAPCELL"):
                continue
            width, height = sizes[component["master"]]
            area += width * height
        return area / (core_width * core_height)

    start = utilization(floorplan, False)
    expect(abs(start - target) <= 0.005, f"starting utilization {100 * start:.1f}% is {100 * target:.0f}%")
    print(f"check_floorplan: placed utilization with taps, repair and scan {100 * utilization(placed, True):.1f}%")

    # Macros: fixed, orientation by side of the pair, halos kept free of rows
    macros = [component for component in placed["components"] if component["master"].startswith("fakeram")]
    expect(len(macros) > 0, f"{len(macros)} macros found")
    for macro in macros:
        expect(macro["status"] in ("FIXED", "FIRM", "COVER"), f"{macro['name']} is fixed")
    banks = []
    for macro in macros:
        match = re.search(r"gen_bank\\?\[(\d+)\\?\]", macro["name"])
        if macro["master"] == "fakeram_256x128" and match:
            banks.append((int(match.group(1)), macro))
    for index, bank in sorted(banks):
        wanted = "FN" if index % 2 == 0 else "N"
        expect(bank["orient"] == wanted, f"bank {index} is {bank['orient']}, wants {wanted}")
    # Staging SRAMs stand upright side by side (FN, N) or are turned and stacked with their pin
    # edges facing each other (E below, W above)
    staging = sorted((macro for macro in macros if macro["master"] == "fakeram7_64x256"),
                     key=lambda macro: (macro["x"], macro["y"]))
    expect(len(staging) == 2, f"{len(staging)} staging SRAMs found, wants 2")
    if len(staging) == 2:
        upright = staging[0]["y"] == staging[1]["y"]
        wanted = ("FN", "N") if upright else ("E", "W")
        if not upright:
            staging = sorted(staging, key=lambda macro: macro["y"])
        for macro, orient in zip(staging, wanted):
            expect(macro["orient"] == orient, f"staging SRAM {macro['name']} is {macro['orient']}, wants {orient}")
    bank_order = [bank["x"] for _, bank in sorted(banks)]
    expect(bank_order == sorted(bank_order), "banks run west to east in bank order")
    for pair in range(len(banks) // 2):
        west = dict(banks)[2 * pair]
        east = dict(banks)[2 * pair + 1]
        channel = east["x"] - (west["x"] + sizes[west["master"]][0])
        expect(abs(channel - float(settings["bank_channel"])) < 0.5, f"pair {pair} channel {channel:.2f} um")
    row_height = float(settings["row_height"])
    for macro in macros:
        width, height = sizes[macro["master"]]
        keep_out = (macro["x"] - halo + 0.01, macro["y"] - halo + 0.01,
                    macro["x"] + width + halo - 0.01, macro["y"] + height + halo - 0.01)
        intruders = [row for row in placed["rows"]
                     if row[0] < keep_out[2] and row[2] > keep_out[0]
                     and row[1] < keep_out[3] and row[1] + row_height > keep_out[1]]
        expect(not intruders, f"{macro['name']} keeps a {halo} um halo free of rows")

    # Pins by edge
    pins = placed["pins"]
    quarter = core_width / 4
    for pin in pins:
        name = pin["name"]
        if name.startswith(NORTH_PORTS):
            port = int(name[2])
            lower = core[0] + port * quarter - 0.5
            upper = lower + quarter + 1.0
            if not (abs(pin["y"] - die_y1) < 1.0 and lower <= pin["x"] <= upper):
                faults.append(f"pixel pin {name} at ({pin['x']:.1f}, {pin['y']:.1f}) is off its quarter of the north edge")
        elif name.startswith(SOUTH_PORTS):
            middle = (core[0] + core[2]) / 2
            span = float(settings["axi_pin_span"])
            if not (abs(pin["y"] - die_y0) < 1.0 and abs(pin["x"] - middle) <= span / 2 + 0.5):
                faults.append(f"AXI pin {name} at ({pin['x']:.1f}, {pin['y']:.1f}) is off the middle of the south edge")
        elif name.startswith(WEST_PORTS):
            if abs(pin["x"] - die_x0) > 1.0:
                faults.append(f"pin {name} at ({pin['x']:.1f}, {pin['y']:.1f}) is off the west edge")
        if pin["layer"] not in FLOW_LAYERS[1:]:
            faults.append(f"pin {name} is on {pin['layer']}, outside M2 to M7")
    clock = [pin for pin in pins if pin["name"] == "clk"]
    expect(len(clock) == 1 and clock[0]["y"] - core[1] < 5.0, "clk sits at the south-west corner")
    expect(len(pins) > 0 and not [fault for fault in faults if "pin" in fault], f"{len(pins)} pins on their edges")

    # Routing layers and the stack
    signal = settings["signal_layers"]
    clock_layers = settings["clock_layers"]
    expect(signal == "M2-M7", f"signal layers are {signal}")
    expect(clock_layers.split("-")[1] in FLOW_LAYERS and clock_layers.split("-")[0] != "M1", f"clock layers are {clock_layers}")
    expect(placed["special_layers"] <= set(FLOW_LAYERS) | {f"V{index}" for index in range(1, 7)},
           f"supply wiring stays on M1 to M7 ({' '.join(sorted(placed['special_layers']))})")
    tech_layers = set(re.findall(r"^LAYER\s+(\S+)", tech_lef.read_text(), re.M))
    expect(not tech_layers & {"M8", "M9", "V8", "V9"}, "platform has no M8, M9, V8 or V9")

    # Grid share of the M6 and M7 tracks
    # A track that a strap covers anywhere along the core is taken, because over the SRAMs only
    # M6 is free for a horizontal wire, and a wire that crosses the bank row needs the track over
    # every bank. The covered share of the track length is printed beside it.
    spacing = 0.072
    wire = 0.032
    for layer, pitch, offset, low, high, axis in (("M6", 0.064, 0.016, core[1], core[3], 1),
                                                  ("M7", 0.064, 0.016, core[0], core[2], 0)):
        along_low, along_high = (core[0], core[2]) if axis == 1 else (core[1], core[3])
        spans = []
        for strap in placed["straps"]:
            if strap[0] == layer:
                centre = strap[3] if axis == 1 else strap[2]
                start, end = sorted((strap[2], strap[4]) if axis == 1 else (strap[3], strap[5]))
                spans.append((centre, strap[1], max(start, along_low), min(end, along_high)))
        first = int((low - offset) / pitch) + 1
        tracks = [offset + index * pitch for index in range(first, int((high - offset) / pitch) + 1)]
        taken = 0
        blocked = 0.0
        for track in tracks:
            covered = sorted((start, end) for centre, width, start, end in spans
                             if end > start and abs(track - centre) < width / 2 + spacing + wire / 2)
            if covered:
                taken += 1
            reach = None
            for start, end in covered:
                if reach is None or start > reach:
                    blocked += end - start
                    reach = end
                elif end > reach:
                    blocked += end - reach
                    reach = end
        share = taken / len(tracks)
        length_share = blocked / (len(tracks) * (along_high - along_low))
        expect(share <= 0.25, f"grid takes {taken} of {len(tracks)} {layer} tracks ({100 * share:.1f}%), "
                              f"covering {100 * length_share:.1f}% of their length")

    # Placement and scan
    unplaced = [component["name"] for component in placed["components"] if component["status"] == "UNPLACED"]
    expect(not unplaced, f"every instance is placed ({len(unplaced)} unplaced)")
    plain = [component["name"] for component in placed["components"] if component["master"].startswith("DFFHQN")]
    scan = [component for component in placed["components"] if component["master"].startswith("SDFH")]
    expect(not plain, f"no flop without scan is left ({len(plain)} found)")
    expect(len(scan) > 0, f"{len(scan)} scan flops placed")

    # Scan chains from the stitch report
    chains = {}
    for line in Path(args.chains).read_text().splitlines():
        fields = line.split()
        chains[int(fields[1])] = {"clock": fields[3], "flops": [flop.strip("{}") for flop in fields[7:]]}
    expect(sorted(chains) == list(range(8)), f"{len(chains)} chains stitched, wants 8")
    main_lengths = [len(chains[index]["flops"]) for index in range(7) if index in chains]
    expect(all(chains[index]["clock"] == "clk" for index in range(7) if index in chains), "chains 0 to 6 hold clk registers")
    expect(chains.get(7, {}).get("clock") == "ring_clk", "chain 7 holds the ring_clk registers")
    expect(main_lengths and max(main_lengths) - min(main_lengths) <= 1,
           f"chains 0 to 6 are balanced ({min(main_lengths, default=0)} to {max(main_lengths, default=0)} flops)")
    chained = [flop for chain in chains.values() for flop in chain["flops"]]
    expect(sorted(name.replace("\\", "") for name in chained) == sorted(component["name"].replace("\\", "") for component in scan),
           f"every scan flop is on exactly one chain ({len(chained)} chained)")
    endings = [chain["flops"][-1] for chain in chains.values() if chain["flops"]]
    expect(not [flop for flop in endings if ".stage1$" in flop], "no chain ends on a synchronizer's first stage")
    pin_names = {pin["name"] for pin in pins}
    expect(all(f"scan_in[{index}]" in pin_names and f"scan_out[{index}]" in pin_names for index in range(8)),
           "scan_in and scan_out ports for every chain")
    return faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--platform", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--placed", required=True)
    parser.add_argument("--chains", required=True, help="stitch report")
    args = parser.parse_args()
    for path in (args.settings, args.floorplan, args.placed, args.chains):
        if not Path(path).is_file():
            print(f"check_floorplan: FAIL {path} is missing")
            return 1
    faults = check(args)
    for fault in faults:
        print(f"check_floorplan: FAIL {fault}")
    print("check_floorplan: FAIL" if faults else "check_floorplan: PASS")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
