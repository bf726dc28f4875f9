#!/usr/bin/env python3
# Seven-layer platform check

import hashlib
import re
import sys
from pathlib import Path

REMOVED = ("M8", "V8", "M9", "V9")
MENTION = re.compile(r"\b(" + "|".join(REMOVED) + r")\b")
KEPT_LAYERS = ["V0", "M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7"]
TECH_LEF = "lef/asap7_tech_1x_201209.lef"


def digest(path):
    return hashlib.sha256(path.read_bytes()).hexdigest()


def lef_units(text):
    units = []
    block = None
    for line in text.split("\n"):
        if block is None:
            match = re.match(r"^(LAYER|VIA|VIARULE)\s+(\S+)", line)
            if match:
                block = [match.group(2), [line]]
            else:
                units.append(line)
            continue
        block[1].append(line)
        if re.match(r"^END\s+" + re.escape(block[0]) + r"\s*$", line):
            units.append("\n".join(block[1]))
            block = None
    if block is not None:
        raise ValueError(f"block {block[0]} has no END")
    return units


def lyp_units(text):
    units = []
    block = None
    for line in text.split("\n"):
        if block is None and line.strip() == "<properties>":
            block = [line]
            continue
        if block is None:
            units.append(line)
            continue
        block.append(line)
        if line.strip() == "</properties>":
            units.append("\n".join(block))
            block = None
    return units


def lyt_units(text):
    units = []
    for line in text.split("\n"):
        match = re.match(r"^(\s*<layer-map>layer_map\()(.+)(\)</layer-map>\s*)$", line)
        if match:
            units.append(match.group(1))
            units.extend(match.group(2).split(";"))
            units.append(match.group(3))
        else:
            units.append(line)
    return units


def tcl_units(text):
    # A list's last entry loses its comma and takes the closing quote
    return [re.sub(r'(,\\|")$', "", line.rstrip()) for line in text.split("\n")]


def plain_units(text):
    return text.split("\n")


def units_of(relative, text):
    if relative.endswith(".lef"):
        return lef_units(text)
    if relative.endswith(".lyp"):
        return lyp_units(text)
    if relative.endswith(".lyt"):
        return lyt_units(text)
    if relative.endswith(".tcl"):
        return tcl_units(text)
    return plain_units(text)


def lef_names(text, kind):
    return [match.group(1) for match in re.finditer(rf"^{kind}\s+(\S+)", text, re.M)]


def check(kit, built):
    faults = []
    if not kit.is_dir():
        return [f"kit platform {kit} is missing"]
    if not built.is_dir():
        return [f"built platform {built} is missing"]

    kit_files = {str(path.relative_to(kit)) for path in kit.rglob("*") if path.is_file()}
    built_files = {str(path.relative_to(built)) for path in built.rglob("*") if path.is_file()}
    for name in sorted(kit_files - built_files):
        faults.append(f"{name}: missing from the built platform")
    for name in sorted(built_files - kit_files):
        faults.append(f"{name}: not in the kit")

    changed = []
    for name in sorted(kit_files & built_files):
        if digest(kit / name) == digest(built / name):
            continue
        changed.append(name)
        try:
            before = (kit / name).read_text()
            after = (built / name).read_text()
        except UnicodeDecodeError:
            faults.append(f"{name}: binary file differs from the kit")
            continue
        expected = [unit for unit in units_of(name, before) if not MENTION.search(unit)]
        actual = units_of(name, after)
        if actual != expected:
            extra = [unit for unit in actual if unit not in expected]
            lost = [unit for unit in expected if unit not in actual]
            detail = (extra or lost or ["order differs"])[0].split("\n")[0]
            faults.append(f"{name}: differs beyond the removed layers ({'added' if extra else 'lost'}: {detail.strip()[:80]})")
        print(f"check_stack: {name} differs from the kit by removal only" if actual == expected else f"check_stack: {name} FAILED")

    # Hold the stack itself to the expected layers and vias
    lef_path = built / TECH_LEF
    if lef_path.is_file():
        text = lef_path.read_text()
        layers = lef_names(text, "LAYER")
        kit_layers = lef_names((kit / TECH_LEF).read_text(), "LAYER")
        for layer in KEPT_LAYERS:
            if layer not in layers:
                faults.append(f"{TECH_LEF}: layer {layer} is missing")
        for layer in REMOVED:
            if layer in layers:
                faults.append(f"{TECH_LEF}: layer {layer} is still defined")
        if [layer for layer in kit_layers if layer not in REMOVED] != layers:
            faults.append(f"{TECH_LEF}: layers differ from the kit's without M8, V8, M9 and V9")
        if MENTION.search(text):
            faults.append(f"{TECH_LEF}: a removed layer is still named")
        print(f"check_stack: technology layers {' '.join(layer for layer in layers if layer in KEPT_LAYERS)}")
    else:
        faults.append(f"{TECH_LEF}: missing")

    for name in sorted(built_files):
        if name.endswith((".lyt", ".lyp", "setRC.tcl", "make_tracks.tcl")) and MENTION.search((built / name).read_text()):
            faults.append(f"{name}: a removed layer is still named")

    print(f"check_stack: {len(kit_files & built_files)} files compared, {len(changed)} changed")
    return faults


def main():
    if len(sys.argv) != 3:
        print("usage: check_stack.py KIT_PLATFORM_DIR BUILT_PLATFORM_DIR", file=sys.stderr)
        return 2
    faults = check(Path(sys.argv[1]), Path(sys.argv[2]))
    for fault in faults:
        print(f"check_stack: FAIL {fault}")
    print("check_stack: FAIL" if faults else "check_stack: PASS")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
