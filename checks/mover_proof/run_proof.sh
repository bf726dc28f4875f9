#!/usr/bin/env bash
# Mover equivalence proof
#
# Usage: run_proof.sh OUT_DIR [equal|bad-arbiter|bad-readahead]

set -uo pipefail

out=$1
variant=${2:-equal}
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
timeout_s=${MOVER_PROOF_TIMEOUT_S:-3600}

rm -rf "$out"
mkdir -p "$out/src"
echo "mover-proof: $variant, prover output in $out"

# Copy the RTL without its concurrent assertions, which the formal front end cannot read
for file in rtl/tbm_pkg.sv rtl/tbm_clock_gate.sv rtl/tbm_engine_mover.sv rtl/tbm_arbiter.sv checks/mover_proof/tbm_engine_mover_1_3.sv; do
  test -s "$root/$file" || { echo "mover-proof: $file is missing"; exit 1; }
  sed '/^[[:space:]]*assert property/d' "$root/$file" > "$out/src/$(basename "$file")"
done
cp "$root/sim/icg_cell.sv" "$here/bank_arbiters.sv" "$here/mover_outputs_equal.sv" "$here/mover_equal_harness.sv" "$out/src/"

# Apply the edit of a failing copy, and stop if it did not take
case $variant in
  equal) expect=PASS ;;
  bad-arbiter)
    expect=FAIL
    sed -i 's/(engine_write || /(1'"'"'b0 || /' "$out/src/tbm_arbiter.sv"
    if grep -q 'engine_write || ' "$out/src/tbm_arbiter.sv" || ! grep -q "(1'b0 || " "$out/src/tbm_arbiter.sv"; then
      echo "mover-proof: the edit of release 1.1's arbiter rule did not apply"
      exit 1
    fi
    ;;
  bad-readahead)
    expect=FAIL
    sed -i 's/^\(  assign refill_read = .*\) | prefetch;$/\1;/' "$out/src/tbm_engine_mover.sv"
    if grep -q '^  assign refill_read = .*prefetch' "$out/src/tbm_engine_mover.sv" || ! grep -q '^  assign refill_read = ' "$out/src/tbm_engine_mover.sv"; then
      echo "mover-proof: the edit that drops the read-ahead from refill_read did not apply"
      exit 1
    fi
    ;;
  *) echo "mover-proof: unknown variant $variant"; exit 1 ;;
esac

cat > "$out/mover.sby" <<SBY
[options]
mode prove
multiclock on

[engines]
abc pdr

[script]
read_slang --top mover_equal_harness tbm_pkg.sv icg_cell.sv tbm_clock_gate.sv tbm_engine_mover_1_3.sv tbm_engine_mover.sv tbm_arbiter.sv bank_arbiters.sv mover_outputs_equal.sv mover_equal_harness.sv
prep -top mover_equal_harness

[files]
src/tbm_pkg.sv
src/icg_cell.sv
src/tbm_clock_gate.sv
src/tbm_engine_mover_1_3.sv
src/tbm_engine_mover.sv
src/tbm_arbiter.sv
src/bank_arbiters.sv
src/mover_outputs_equal.sv
src/mover_equal_harness.sv
SBY

# Run the prover
start=$(date +%s)
(cd "$out" && timeout "$timeout_s" sby -f mover.sby > sby.log 2>&1)
code=$?
result=$(grep -o 'DONE ([A-Z]*, rc=[0-9]*)' "$out/sby.log" | tail -1)
echo "mover-proof: $variant, prover exit $code, ${result:-no result}, $(( $(date +%s) - start )) s"

if [ "$expect" = PASS ] && [ "$code" -eq 0 ] && [ "$result" = "DONE (PASS, rc=0)" ]; then
  echo "mover-proof: PASS every output of release 1.4's mover equals release 1.3's"
  exit 0
fi
if [ "$expect" = FAIL ] && [ "$result" = "DONE (FAIL, rc=2)" ] && grep -q 'failed assertion .*mover_outputs_equal.sv' "$out/sby.log"; then
  grep 'failed assertion' "$out/sby.log" | sed 's/^.*summary: *//'
  echo "mover-proof: FAIL of $variant as it must, counterexample in $out/mover/engine_0/trace.vcd"
  exit 0
fi
grep -m 5 -i 'error' "$out/sby.log" | sed 's/^/  /'
echo "mover-proof: FAIL, expected $expect, see $out/sby.log"
exit 1
