#!/usr/bin/env python3
# Logic patch applied to a gate netlist

import argparse
import json
import re
import sys

from find_patch import INPUT_PINS, SPARE_MASTERS


def say(message):
    print(f"apply_patch: {message}", flush=True)


def verilog_name(name):
    """Instance or net name as Verilog writes it, from the database's spelling."""
    plain = name.replace("\\[", "[").replace("\\]", "]")
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", plain):
        return plain
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*\[\d+\]", plain):
        return plain
    return "\\" + plain + " "


def find_statement(text, name):
    """Start and end of the instance statement with this name."""
    plain = name.replace("\\[", "[").replace("\\]", "]")
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", plain):
        pattern = re.compile(r"^\s*\S+\s+" + re.escape(plain) + r"\s*\(", re.M)
    else:
        pattern = re.compile(r"^\s*\S+\s+" + re.escape("\\" + plain) + r"\s+\(", re.M)
    matches = list(pattern.finditer(text))
    if len(matches) != 1:
        raise SystemExit(f"apply_patch: found {len(matches)} instances named {plain}")
    start = matches[0].start()
    end = text.index(";", matches[0].end())
    return start, end + 1


def main():
    parser = argparse.ArgumentParser(description="Apply a logic patch to a gate netlist.")
    parser.add_argument("netlist")
    parser.add_argument("patch")
    parser.add_argument("out")
    args = parser.parse_args()

    with open(args.netlist) as stream:
        text = stream.read()
    with open(args.patch) as stream:
        patch = json.load(stream)
    say(f"{len(patch['gates'])} gates and {len(patch['connect'])} moved pins from {args.patch}")

    # Check the nets of the patch
    driven = {}
    for gate in patch["gates"]:
        if gate["type"] not in SPARE_MASTERS:
            raise SystemExit(f"apply_patch: {gate['name']} has unknown type {gate['type']}")
        output = gate["pins"].get("Y")
        if output is None or not output.startswith("eco_net_"):
            raise SystemExit(f"apply_patch: {gate['name']} must drive a new net from Y")
        if output in driven:
            raise SystemExit(f"apply_patch: {output} has two drivers, {driven[output]} and {gate['name']}")
        driven[output] = gate["name"]
    used = {net for gate in patch["gates"] for net in gate["pins"].values()}
    used |= {entry["net"] for entry in patch["connect"]}
    for net in sorted(used):
        if net.startswith("eco_net_"):
            if net not in driven:
                raise SystemExit(f"apply_patch: new net {net} has no driver")
            continue
        base = net.split("[")[0]
        if not re.search(r"(wire|input|output)\s*(\[\d+:\d+\]\s*)?" + re.escape(base) + r"\s*[;,]", text):
            raise SystemExit(f"apply_patch: net {net} is not in {args.netlist}")

    # Move the pins
    for entry in patch["connect"]:
        start, end = find_statement(text, entry["inst"])
        statement = text[start:end]
        pin = re.compile(r"\.(" + re.escape(entry["pin"]) + r")\s*\(\s*([^()]*?)\s*\)")
        found = pin.search(statement)
        if not found:
            raise SystemExit(f"apply_patch: {entry['inst']} has no pin {entry['pin']}")
        statement = statement[:found.start()] + f".{entry['pin']}({verilog_name(entry['net'])})" + \
            statement[found.end():]
        text = text[:start] + statement + text[end:]
        say(f"moved {entry['inst']}/{entry['pin']} from {found.group(2)} to {entry['net']}")

    # Declare the new nets before any use, then add the gates
    header_end = text.index(");", text.index("module")) + 2
    wires = "".join(f"\n  wire {net};" for net in sorted(driven, key=lambda name: int(name.split("_")[-1])))
    text = text[:header_end] + wires + text[header_end:]
    lines = []
    for gate in patch["gates"]:
        # Tie the inputs that a gate leaves unnamed low, as the spare's tie cell holds them
        tied = [f".{pin}(1'b0)" for pin in INPUT_PINS[gate["type"]] if pin not in gate["pins"]]
        pins = ", ".join([f".{pin}({verilog_name(net)})" for pin, net in gate["pins"].items()] + tied)
        lines.append(f"  {SPARE_MASTERS[gate['type']]} {gate['name']} ({pins});")
    position = text.rindex("endmodule")
    text = text[:position] + "\n".join(lines) + "\n" + text[position:]
    with open(args.out, "w") as stream:
        stream.write(text)
    say(f"wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
