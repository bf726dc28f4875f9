#!/usr/bin/env python3
# Register names of one netlist given to another

import argparse
import re
import sys

from netlist import REGISTER_SUFFIX, register_key

INSTANCE = re.compile(r"^(\s*\S+\s+)\\(\S+)(\s+\()", re.M)


def say(message):
    print(f"pair_names: {message}", flush=True)


def registers(text):
    """Escaped instance names that carry a register suffix, by their key."""
    found = {}
    for match in INSTANCE.finditer(text):
        name = match.group(2)
        if REGISTER_SUFFIX.search(name):
            found.setdefault(register_key(name), []).append(name)
    return found


def main():
    parser = argparse.ArgumentParser(
        description="Rename the registers of a netlist to the names that another netlist gives them.")
    parser.add_argument("netlist", help="netlist whose registers are renamed")
    parser.add_argument("names", help="netlist whose register names are taken")
    parser.add_argument("out")
    args = parser.parse_args()

    with open(args.netlist) as stream:
        text = stream.read()
    with open(args.names) as stream:
        wanted = registers(stream.read())
    have = registers(text)

    # Rename only where a key names exactly one register on each side
    renames = {}
    for key, names in have.items():
        if len(names) != 1 or len(wanted.get(key, [])) != 1:
            continue
        if names[0] != wanted[key][0]:
            renames[names[0]] = wanted[key][0]
    for old, new in sorted(renames.items()):
        say(f"{old} -> {new}")

    def rename(match):
        name = renames.get(match.group(2), match.group(2))
        return f"{match.group(1)}\\{name}{match.group(3)}"

    text = INSTANCE.sub(rename, text)
    with open(args.out, "w") as stream:
        stream.write(text)
    say(f"renamed {len(renames)} registers, wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
