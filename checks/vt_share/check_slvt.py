#!/usr/bin/env python3
# SLVT share of the instances

import argparse
import re
import sys
from pathlib import Path

# Fill, decap and tap cells carry no logic and are left out of the count
PHYSICAL = ("FILLER", "DECAP", "TAPCELL")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--limit", type=float, default=28.0, help="largest SLVT share in percent")
    parser.add_argument("def_file")
    args = parser.parse_args()
    if not Path(args.def_file).is_file():
        print(f"check_slvt: FAIL {args.def_file} is missing")
        return 1
    text = Path(args.def_file).read_text()
    if "END COMPONENTS" not in text:
        print(f"check_slvt: FAIL {args.def_file} has no components")
        return 1
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    counts = {"L": 0, "SL": 0, "R": 0}
    for master in re.findall(r"^\s*- \S+ (\S+)", components, re.M):
        match = re.match(r"(\w+)_ASAP7_75t_(L|SL|R)$", master)
        if not match or match.group(1).startswith(PHYSICAL):
            continue
        counts[match.group(2)] += 1
    total = sum(counts.values())
    if not total:
        print("check_slvt: FAIL no standard cell found")
        return 1
    share = 100.0 * counts["SL"] / total
    print(f"check_slvt: {counts['SL']} SLVT, {counts['L']} LVT, {counts['R']} RVT of {total} logic instances")
    print(f"check_slvt: SLVT share {share:.1f}%, limit {args.limit:.0f}%")
    if share > args.limit:
        print("check_slvt: FAIL")
        return 1
    print("check_slvt: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
