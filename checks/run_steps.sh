#!/usr/bin/env bash
# Run make targets in turn and count the results

passed=0
failed=0
failures=()

for step in "$@"; do
  echo "=== ${step}: start $(date +%H:%M:%S)"
  start=$(date +%s)
  if make --no-print-directory "$step"; then
    passed=$((passed + 1))
    echo "=== ${step}: PASS in $(( $(date +%s) - start )) s"
  else
    failed=$((failed + 1))
    failures+=("$step")
    echo "=== ${step}: FAIL in $(( $(date +%s) - start )) s"
  fi
done

if [ ${#failures[@]} -gt 0 ]; then
  echo "Failed steps: ${failures[*]}"
fi
echo "${passed} passed, ${failed} failed"
[ "$failed" -eq 0 ]
