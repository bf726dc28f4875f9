#!/usr/bin/env python3
# Faulty copy of a netlist for the clock gate check

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--instance", required=True, help="gate instance to change")
    parser.add_argument("--connect", metavar="PIN=NET", help="move a pin to another net")
    parser.add_argument("--tie", metavar="PIN=VALUE", help="tie a pin to 0 or 1")
    parser.add_argument("--invert", metavar="PIN", help="put an inverter in front of a pin")
    parser.add_argument("netlist")
    parser.add_argument("copy")
    args = parser.parse_args()
    text = Path(args.netlist).read_text()

    # Find the instance statement, written with an escaped name or a plain one
    name = re.escape(args.instance)
    match = re.search(rf"^\s*\S+\s+(?:\\{name}\s|{name}\b)\s*\((.*?)\);", text, re.M | re.S)
    if not match:
        print(f"break_gate: no instance {args.instance} in {args.netlist}")
        return 1
    pins = match.group(1)

    # Rewire or invert one pin
    if args.connect:
        pin, new_net = args.connect.split("=", 1)
    elif args.tie:
        pin, value = args.tie.split("=", 1)
        new_net = f"1'b{int(value)}"
    else:
        pin, new_net = args.invert, None
    connection = re.search(rf"\.{pin}\s*\(\s*([^()]*?)\s*\)", pins)
    extra = ""
    if not connection and args.connect:
        # Connect an open pin, such as a spare gate's output, to a new net
        pins = pins.rstrip() + f",\n    .{pin}({new_net} )"
        text = text[:match.start(1)] + pins + text[match.end(1):match.end()] + f"\n wire {new_net};\n" \
            + text[match.end():]
        Path(args.copy).write_text(text)
        print(f"break_gate: {args.copy} has {args.instance}/{pin} connected to the new net {new_net}")
        return 0
    if not connection:
        print(f"break_gate: {args.instance} has no pin {pin}")
        return 1
    if new_net is None:
        new_net = "break_gate_inverted"
        extra = (f" wire {new_net};\n"
                 f" INVx1_ASAP7_75t_L break_gate_inverter (.A({connection.group(1)} ),\n    .Y({new_net}));\n")
    pins = pins[:connection.start(1)] + new_net + " " + pins[connection.end(1):]
    text = text[:match.start(1)] + pins + text[match.end(1):match.end()] + "\n" + extra + text[match.end():]

    Path(args.copy).write_text(text)
    print(f"break_gate: {args.copy} has {args.instance}/{pin} on {new_net}"
          + (f" behind a new inverter from {connection.group(1)}" if extra else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
