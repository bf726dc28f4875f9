#!/usr/bin/env python3
# Unused spare registers taken out of a netlist copy

import argparse
import re
import sys

STATEMENT = re.compile(r"^\s*(\S+)\s+(spare_[a-z0-9]+_(dff|icg)_\d+)\s*\(.*?\);\n", re.M | re.S)


def say(message):
    print(f"drop_spares: {message}", flush=True)


def main():
    parser = argparse.ArgumentParser(
        description="Remove the spare flops and clock gates, which carry no function, from a copy of a netlist.")
    parser.add_argument("netlist")
    parser.add_argument("out")
    args = parser.parse_args()

    with open(args.netlist) as stream:
        text = stream.read()
    original = text

    # Keep any spare that a patch has wired to a new net
    dropped = []

    def drop(match):
        if "eco_net_" in match.group(0):
            return match.group(0)
        dropped.append(match.group(2))
        return ""

    text = STATEMENT.sub(drop, text)

    # Close the scan chains over the dropped flops
    # The next flop's scan input is left without a driver otherwise, which the proof refuses.
    bypass = {}
    for match in STATEMENT.finditer(original):
        if match.group(2) in dropped and match.group(3) == "dff":
            output = re.search(r"\.QN\(\s*([^)\s]+)\s*\)", match.group(0))
            scan_in = re.search(r"\.SI\(\s*([^)\s]+)\s*\)", match.group(0))
            if output and scan_in:
                bypass[output.group(1)] = scan_in.group(1)
    for net in list(bypass):
        source = bypass[net]
        while source in bypass:
            source = bypass[source]
        bypass[net] = source
    if bypass:
        text = re.sub(r"^\s*wire\s+(\S+)\s*;\n", lambda m: "" if m.group(1) in bypass else m.group(0), text, flags=re.M)
        text = re.sub(r"(?<![\w$\\])(" + "|".join(map(re.escape, bypass)) + r")(?![\w$])",
                      lambda m: bypass[m.group(1)], text)
    kinds = {}
    for name in dropped:
        kind = name.rsplit("_", 2)[1]
        kinds[kind] = kinds.get(kind, 0) + 1
    with open(args.out, "w") as stream:
        stream.write(text)
    say(f"dropped {len(dropped)} spares {dict(sorted(kinds.items()))}, closed the scan chain over "
        f"{len(bypass)} flops, wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
