#!/usr/bin/env bash
# Prove that the mover's prefetch hold never loads, with the mover and the eight arbiters
#
# Usage: run_proof.sh OUT_DIR [old-rule]
#   old-rule: a run-time copy of the arbiter in which an engine write waits like a read, as in
#   release 1.1; the proof must then fail with a counterexample.
# Passes only on the prover's PASS for the good design, or on its FAIL of this property for the
# old rule. A crash, a time-out, an unknown result or a failed edit fails.

set -uo pipefail

out=$1
variant=${2:-new-rule}
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
timeout_s=${PREFETCH_PROOF_TIMEOUT_S:-600}

rm -rf "$out"
mkdir -p "$out/src"

# Run-time copies of the RTL without its concurrent assertions, which the formal front end
# cannot read; they are separate properties that the bench and the sign-off run check
for file in tbm_pkg tbm_clock_gate tbm_engine_mover tbm_arbiter; do
  test -s "$root/rtl/$file.sv" || { echo "prefetch-proof: rtl/$file.sv is missing"; exit 1; }
  sed '/^[[:space:]]*assert property/d' "$root/rtl/$file.sv" > "$out/src/$file.sv"
done
cp "$root/sim/icg_cell.sv" "$here/prefetch_harness.sv" "$here/prefetch_hold_never.sv" "$out/src/"

case $variant in
  new-rule) expect=PASS ;;
  old-rule)
    expect=FAIL
    sed -i 's/(engine_write || /(1'"'"'b0 || /' "$out/src/tbm_arbiter.sv"
    if cmp -s "$root/rtl/tbm_arbiter.sv" "$out/src/tbm_arbiter.sv" || grep -q 'engine_write ||' "$out/src/tbm_arbiter.sv"; then
      echo "prefetch-proof: the old-rule edit did not apply to the arbiter"
      exit 1
    fi
    ;;
  *) echo "prefetch-proof: unknown variant $variant"; exit 1 ;;
esac

cat > "$out/prefetch.sby" <<SBY
[options]
mode prove
multiclock on

[engines]
abc pdr

[script]
read_slang --top prefetch_harness tbm_pkg.sv icg_cell.sv tbm_clock_gate.sv tbm_engine_mover.sv tbm_arbiter.sv prefetch_hold_never.sv prefetch_harness.sv
prep -top prefetch_harness

[files]
src/tbm_pkg.sv
src/icg_cell.sv
src/tbm_clock_gate.sv
src/tbm_engine_mover.sv
src/tbm_arbiter.sv
src/prefetch_hold_never.sv
src/prefetch_harness.sv
SBY

cd "$out"
timeout "$timeout_s" sby -f prefetch.sby > sby.log 2>&1
code=$?
result=$(grep -o 'DONE ([A-Z]*, rc=[0-9]*)' sby.log | tail -1)
echo "prefetch-proof: $variant, prover exit $code, ${result:-no result}"

if [ "$expect" = PASS ] && [ "$code" -eq 0 ] && [ "$result" = "DONE (PASS, rc=0)" ]; then
  echo "prefetch-proof: PASS the prefetch hold never loads"
  exit 0
fi
if [ "$expect" = FAIL ] && [ "$result" = "DONE (FAIL, rc=2)" ] && grep -q 'failed assertion .*prefetch_hold_never.sv' sby.log; then
  grep -m 1 'failed assertion' sby.log | sed 's/^.*summary: *//'
  echo "prefetch-proof: FAIL of the old rule as it must, counterexample in $out/prefetch/engine_0"
  exit 0
fi
grep -m 5 -i 'error' sby.log | sed 's/^/  /'
echo "prefetch-proof: FAIL, expected $expect, see $out/sby.log"
exit 1
