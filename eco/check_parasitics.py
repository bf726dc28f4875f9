#!/usr/bin/env python3
# Pins that the parasitics of the changed nets leave apart

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path


def read_spef(path, wanted):
    """Return the connections and resistors of the wanted nets."""
    names = {}
    nets = {}
    current = None
    section = None
    with open(path) as spef:
        for line in spef:
            match = re.match(r"^\*(\d+) (\S+)$", line)
            if match:
                names["*" + match.group(1)] = match.group(2)
                continue
            if line.startswith("*D_NET"):
                key = line.split()[1]
                name = names.get(key, key).replace("\\", "")
                current = name if name in wanted else None
                if current:
                    nets[current] = {"pins": [], "resistors": []}
                section = None
                continue
            if current is None:
                continue
            words = line.split()
            if words[:1] in (["*CONN"], ["*RES"], ["*CAP"]):
                section = words[0]
            elif words[:1] == ["*END"]:
                current = None
            elif section == "*CONN" and words[:1] in (["*I"], ["*P"]):
                nets[current]["pins"].append((words[1], words[2]))
            elif section == "*RES" and len(words) >= 4:
                nets[current]["resistors"].append((words[1], words[2]))

    def readable(node):
        head, _, tail = node.partition(":")
        return names.get(head, head) + (":" + tail if tail else "")

    return nets, readable


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--changed", required=True, help="changed nets, as the patch step lists them")
    parser.add_argument("spef")
    args = parser.parse_args()

    # Take the changed nets that carry wiring
    wanted = set()
    for line in Path(args.changed).read_text().splitlines():
        words = line.split()
        if words and not line.startswith("#") and words[2] in ("route", "extend", "trim"):
            wanted.add(words[0].replace("\\", ""))
    print(f"check_parasitics: reading {args.spef} for {len(wanted)} changed nets")
    nets, readable = read_spef(args.spef, wanted)

    # Walk each net's resistors from its driver
    failures = 0
    for name in sorted(wanted):
        if name not in nets:
            print(f"check_parasitics: FAIL {name} has no parasitics")
            failures += 1
            continue
        graph = defaultdict(set)
        for first, second in nets[name]["resistors"]:
            graph[first].add(second)
            graph[second].add(first)
        pins = nets[name]["pins"]
        drivers = [pin for pin, direction in pins if direction == "O"]
        start = drivers[0] if drivers else pins[0][0]
        reached = {start}
        stack = [start]
        while stack:
            for other in graph[stack.pop()]:
                if other not in reached:
                    reached.add(other)
                    stack.append(other)
        apart = [readable(pin) for pin, _ in pins if pin not in reached]
        if apart:
            print(f"check_parasitics: FAIL {name} leaves {', '.join(apart)} apart from {readable(start)}")
            failures += 1
    print(f"check_parasitics: {len(wanted) - failures} of {len(wanted)} changed nets join every pin in their parasitics")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
