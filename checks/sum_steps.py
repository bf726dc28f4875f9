#!/usr/bin/env python3
"""Add up the closing counts of several step logs."""

import re
import sys

passed = 0
failed = 0
for path in sys.argv[1:]:
    with open(path) as log:
        counts = [line for line in log if re.fullmatch(r"\d+ passed, \d+ failed\n?", line)]
    if not counts:
        print(f"{path}: no closing count, counted as one failed step")
        failed += 1
        continue
    numbers = re.findall(r"\d+", counts[-1])
    passed += int(numbers[0])
    failed += int(numbers[1])

print(f"{passed} passed, {failed} failed")
sys.exit(1 if failed else 0)
