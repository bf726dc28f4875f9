#!/usr/bin/env python3
# Parasitics with the first resistor of one changed net left out

import argparse
import re
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--net", required=True)
    parser.add_argument("source")
    parser.add_argument("target")
    args = parser.parse_args()
    lines = Path(args.source).read_text().split("\n")
    names = {}
    for line in lines:
        match = re.match(r"^\*(\d+) (\S+)$", line)
        if match:
            names["*" + match.group(1)] = match.group(2).replace("\\", "")
    inside = cut = False
    for index, line in enumerate(lines):
        if line.startswith("*D_NET"):
            key = line.split()[1]
            inside = names.get(key, key) == args.net
        elif inside and line.startswith("*RES"):
            del lines[index + 1]
            cut = True
            break
    if not cut:
        raise SystemExit(f"cut_resistor: found no resistor of {args.net}")
    print(f"cut_resistor: left out the first resistor of {args.net}")
    Path(args.target).write_text("\n".join(lines))


if __name__ == "__main__":
    main()
