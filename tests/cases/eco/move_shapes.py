#!/usr/bin/env python3
# Faulty ECO layout with one cell and one held net moved

import argparse
import re
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--changed", required=True)
    parser.add_argument("source")
    parser.add_argument("target")
    args = parser.parse_args()
    changed = {line.split()[0] for line in Path(args.changed).read_text().splitlines()
               if line.strip() and not line.startswith("#")}
    lines = Path(args.source).read_text().split("\n")

    # Move the first standard cell one site to the east
    section = None
    net = None
    moved_cell = moved_net = False
    for index, line in enumerate(lines):
        if re.match(r"^(COMPONENTS|NETS|SPECIALNETS) ", line):
            section = line.split()[0]
        elif line.startswith("END "):
            section = None
        if section == "COMPONENTS" and not moved_cell:
            match = re.match(r"^(\s*- \S+ \S+ \+ PLACED \( )(-?\d+)( .*)$", line)
            if match:
                lines[index] = f"{match.group(1)}{int(match.group(2)) + 54}{match.group(3)}"
                moved_cell = True
                print(f"move_shapes: moved cell {line.split()[1]}")

        # Move one M6 wire of a held net one track to the north
        if section == "NETS" and not moved_net:
            start = re.match(r"^\s*- (\S+)", line)
            if start:
                net = start.group(1)
            match = re.match(r"^(.*(?:ROUTED|NEW) M6 \( -?\d+ )(-?\d+)( \) \( \S+ )(\S+)( \).*)$", line)
            if match and net not in changed:
                second = match.group(4) if match.group(4) == "*" else str(int(match.group(4)) + 80)
                lines[index] = f"{match.group(1)}{int(match.group(2)) + 80}{match.group(3)}{second}{match.group(5)}"
                moved_net = True
                print(f"move_shapes: moved an M6 wire of net {net}")
    if not (moved_cell and moved_net):
        raise SystemExit("move_shapes: found no cell or no held M6 wire to move")
    Path(args.target).write_text("\n".join(lines))


if __name__ == "__main__":
    main()
