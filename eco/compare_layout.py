#!/usr/bin/env python3
# Layout of a metal-only ECO against its base

import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

KEYWORDS = {"ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW", "SHAPE", "MASK", "TAPER", "TAPERRULE",
            "STYLE", "VIRTUAL", "RECT", "DO", "BY", "STEP", "POLYGON", "SHIELD", "USE", "WEIGHT",
            "SOURCE", "PROPERTY", "NONDEFAULTRULE", "FIXEDBUMP", "ORIGINAL", "PATTERN",
            "ESTCAP", "VOLTAGE", "FREQUENCY", "ORIENT", "SUBNET"}
SECTIONS = ("COMPONENTS", "PINS", "SPECIALNETS", "NETS", "FILLS", "VIAS", "BLOCKAGES")


def read_via_layers(lef_files, def_text):
    """Map every via name to the layers that its shapes lie on."""
    layers = {}
    for path in lef_files:
        name = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "VIA":
                name = words[1]
                layers[name] = []
            elif name and len(words) >= 2 and words[0] == "LAYER":
                layers[name].append(words[1])
            elif name and words[:1] == ["END"]:
                name = None
    match = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", def_text, re.S | re.M)
    if match:
        for entry in match.group(1).split(";"):
            words = entry.split()
            if len(words) < 2:
                continue
            found = []
            for index, word in enumerate(words):
                if word == "LAYERS":
                    found += words[index + 1:index + 4]
                elif word == "RECT" or word == "POLYGON":
                    found.append(words[index + 1])
            layers[words[1]] = sorted(set(found))
    return layers


def sections(text):
    """Split a DEF into its sections' bodies."""
    found = {}
    for name in SECTIONS:
        match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}", text, re.S | re.M)
        found[name] = match.group(1) if match else ""
    return found


def entries(body):
    """Split a section body into its '- name ... ;' entries, keyed by name."""
    result = {}
    for entry in re.split(r"^\s*- ", body, flags=re.M)[1:]:
        entry = entry.strip()
        if entry.endswith(";"):
            entry = entry[:-1]
        name = entry.split(None, 1)[0]
        result[name] = " ".join(entry.split())
    return result


def components(body):
    placed = {}
    for name, entry in entries(body).items():
        words = entry.split()
        place = re.search(r"\+ (PLACED|FIXED|COVER|UNPLACED)\s*(\( (-?\d+) (-?\d+) \) (\S+))?", entry)
        placed[name] = (words[1],) + (place.groups() if place else ())
    return placed


def shapes(routing, special):
    """Expand routing statements into shape keys of (layer, description)."""
    tokens = routing.replace("(", " ( ").replace(")", " ) ").split()
    result = []
    layer = None
    last = None
    index = 0
    expect_layer = False
    while index < len(tokens):
        token = tokens[index]
        if token in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW", "SHIELD"):
            expect_layer = True
            last = None
            index += 1
            if token == "SHIELD":
                index += 1
            continue
        if token == "+":
            index += 1
            continue
        if expect_layer:
            layer = token
            expect_layer = False
            index += 1
            if special and index < len(tokens) and re.fullmatch(r"\d+", tokens[index]):
                layer = (token, tokens[index])
                index += 1
            continue
        if token in ("SHAPE", "MASK", "STYLE", "TAPERRULE"):
            index += 2
            continue
        if token == "TAPER":
            index += 1
            continue
        if token == "(":
            close = tokens.index(")", index)
            values = tokens[index + 1:close]
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            if last is not None:
                result.append((layer, ("wire", last, (x, y))))
            last = (x, y)
            index = close + 1
            continue
        if token == "RECT":
            # A wire's patch is one box around the last point, a special net's rectangle two corners
            if tokens[index + 1] == "(":
                close = tokens.index(")", index)
                result.append((layer, ("rect", last) + tuple(tokens[index + 2:close])))
            else:
                close = tokens.index(")", tokens.index(")", index) + 1)
                values = [value for value in tokens[index + 2:close] if value not in "()"]
                result.append((tokens[index + 1], ("box",) + tuple(values)))
            index = close + 1
            continue
        if token == "VIRTUAL":
            close = tokens.index(")", index)
            values = tokens[index + 2:close]
            last = (last[0] if values[0] == "*" else int(values[0]), last[1] if values[1] == "*" else int(values[1]))
            index = close + 1
            continue
        if token == "DO":
            result.append((layer, ("array", tuple(tokens[index:index + 7]))))
            index += 7
            continue
        if token in KEYWORDS:
            index += 1
            continue
        result.append((("via", token), ("via", last)))
        index += 1
    return result


def net_parts(entry, special):
    """Split a net entry into its connections and its shapes."""
    name, _, rest = entry.partition(" ")
    head, _, tail = rest.partition(" + ")
    connections = tuple(sorted(re.findall(r"\( (\S+) (\S+) \)", head)))
    routing = ""
    for part in re.split(r"\s\+\s(?=(?:ROUTED|FIXED|COVER|NOSHIELD|SHIELD)\b)", " + " + tail)[1:]:
        routing += " " + re.split(r"\s\+\s(?=(?:USE|WEIGHT|SOURCE|PROPERTY|NONDEFAULTRULE)\b)", part)[0]
    return connections, Counter(shapes(routing, special))


def shape_layers(shape, via_layers):
    layer = shape[0]
    if isinstance(layer, tuple) and layer[0] == "via":
        return via_layers.get(layer[1], [layer[1]])
    if isinstance(layer, tuple):
        return [layer[0]]
    return [layer]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="base DEF")
    parser.add_argument("--eco", required=True, help="ECO DEF")
    parser.add_argument("--changed", required=True, help="changed nets, as the patch step lists them")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF for the vias")
    parser.add_argument("--frozen", nargs="*", default=[], help="layers that must keep every shape")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Read both layouts
    print(f"compare_layout: reading {args.base}")
    base_text = Path(args.base).read_text()
    print(f"compare_layout: reading {args.eco}")
    eco_text = Path(args.eco).read_text()
    via_layers = read_via_layers(args.lef, base_text)
    via_layers.update(read_via_layers([], eco_text))
    base = sections(base_text)
    eco = sections(eco_text)
    changed = set()
    for line in Path(args.changed).read_text().splitlines():
        if line.strip() and not line.startswith("#"):
            changed.add(line.split()[0])
    report = []
    failures = []

    # Compare the outline and the cells, fill included
    for pattern in (r"^DIEAREA .*$", r"^ROW .*$"):
        if re.findall(pattern, base_text, re.M) != re.findall(pattern, eco_text, re.M):
            failures.append(f"outline or rows differ ({pattern.split()[0][1:]})")
    base_cells = components(base["COMPONENTS"])
    eco_cells = components(eco["COMPONENTS"])
    cell_changes = []
    for name in sorted(set(base_cells) | set(eco_cells)):
        if name not in eco_cells:
            cell_changes.append(f"{name} removed")
        elif name not in base_cells:
            cell_changes.append(f"{name} added")
        elif base_cells[name] != eco_cells[name]:
            cell_changes.append(f"{name} {' '.join(map(str, base_cells[name]))} became {' '.join(map(str, eco_cells[name]))}")
    report.append(f"Cells: {len(base_cells)} in the base, {len(eco_cells)} in the ECO, {len(cell_changes)} changed")
    report += [f"  {line}" for line in cell_changes[:50]]
    if cell_changes:
        failures.append(f"{len(cell_changes)} cells added, removed, moved or changed")
    print(f"compare_layout: {len(cell_changes)} of {len(base_cells)} cells changed")

    # Compare the pins and the blockages
    for section in ("PINS", "BLOCKAGES"):
        if entries(base[section]) != entries(eco[section]) or base[section].strip() != eco[section].strip():
            failures.append(f"{section.lower()} differ")
            report.append(f"{section.title()}: differ")
        else:
            report.append(f"{section.title()}: unchanged")

    # Compare every net's connections and shapes
    layer_changes = defaultdict(lambda: Counter())
    moved = []
    reconnected = []
    windows = []
    for section, special in (("NETS", False), ("SPECIALNETS", True), ("FILLS", False)):
        if section == "FILLS":
            base_nets = {"fill": base[section]}
            eco_nets = {"fill": eco[section]}
        else:
            base_nets = entries(base[section])
            eco_nets = entries(eco[section])
        print(f"compare_layout: {section} {len(base_nets)} in the base, {len(eco_nets)} in the ECO")
        for name in sorted(set(base_nets) | set(eco_nets)):
            if base_nets.get(name) == eco_nets.get(name):
                continue
            if section == "FILLS":
                before = ((), Counter(base_nets[name].splitlines()))
                after = ((), Counter(eco_nets[name].splitlines()))
            else:
                before = net_parts(base_nets[name], special) if name in base_nets else ((), Counter())
                after = net_parts(eco_nets[name], special) if name in eco_nets else ((), Counter())
            if before[0] != after[0] and name not in changed:
                reconnected.append(name)
            if before[1] == after[1]:
                continue
            added = after[1] - before[1]
            removed = before[1] - after[1]
            kind = "fill" if section == "FILLS" else "special" if special else "signal"
            for shapes_found, sign in ((added, "added"), (removed, "removed")):
                for shape, count in shapes_found.items():
                    if section == "FILLS":
                        layers = [shape.split()[2] if len(shape.split()) > 2 else "fill"]
                    else:
                        layers = shape_layers(shape, via_layers)
                    for layer in layers:
                        layer_changes[layer][(kind, sign)] += count
            if name in changed:
                points = [point for shape in added for point in shape[1][1:3] if isinstance(point, tuple)]
                if points:
                    xs = [point[0] for point in points]
                    ys = [point[1] for point in points]
                    windows.append(f"{name} ({min(xs) / 1000:.2f} {min(ys) / 1000:.2f}) ({max(xs) / 1000:.2f} {max(ys) / 1000:.2f})")
            else:
                moved.append(f"{name} ({section.lower()}, {sum(added.values())} shapes added, {sum(removed.values())} removed)")

    # Report the nets and layers
    report.append(f"Nets other than the {len(changed)} changed ones whose wiring moved: {len(moved)}")
    report += [f"  {line}" for line in moved]
    report.append(f"Nets other than the changed ones whose connections changed: {len(reconnected)}")
    report += [f"  {line}" for line in reconnected]
    if moved:
        failures.append(f"{len(moved)} nets outside the changed ones moved")
    if reconnected:
        failures.append(f"{len(reconnected)} nets outside the changed ones changed their connections")
    report.append("Layers with changed shapes (signal, special and fill; added and removed):")
    for layer in sorted(layer_changes):
        counts = layer_changes[layer]
        text = ", ".join(f"{kind} {sign} {count}" for (kind, sign), count in sorted(counts.items()))
        report.append(f"  {layer}: {text}")
        if layer in args.frozen:
            failures.append(f"frozen layer {layer} changed")
    unchanged = [layer for layer in args.frozen if layer not in layer_changes]
    report.append(f"Frozen layers without a change: {' '.join(unchanged) if unchanged else 'none'}")
    report.append("Extent of each changed net's new wiring (um):")
    report += [f"  {line}" for line in windows]
    verdict = "FAIL " + "; ".join(failures) if failures else "PASS"
    report.append(f"compare_layout: {verdict}")
    Path(args.out).write_text("\n".join(report) + "\n")
    for line in report:
        if not line.startswith("  ") or len(report) < 80:
            print(line)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
