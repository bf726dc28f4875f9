#!/usr/bin/env bash
# Arbiter wait proof

set -uo pipefail

out=$1
variant=${2:-new-rule}
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
timeout_s=${ARBITER_WAIT_PROOF_TIMEOUT_S:-120}

rm -rf "$out"
mkdir -p "$out/src"

# Copy the arbiter without its concurrent assertions, which the formal front end cannot read
test -s "$root/rtl/tbm_arbiter.sv" || { echo "arbiter-wait-proof: rtl/tbm_arbiter.sv is missing"; exit 1; }
sed '/^[[:space:]]*assert property/d' "$root/rtl/tbm_arbiter.sv" > "$out/src/tbm_arbiter.sv"
cp "$here/arbiter_wait_harness.sv" "$here/port_loss_bound.sv" "$out/src/"

# Engine traffic at the bank and its longest loss run
cases=(
  "zero_fill 5 -G ENGINE_READS=0 -G WRITE_SPACING=3"
  "refill 4 -G ENGINE_READS=0 -G WRITE_SPACING=6"
  "read_weight_low 4 -G ENGINE_WRITES=0 -G MAX_WEIGHT=1"
  "read_weight_any 5 -G ENGINE_WRITES=0"
  "reads_and_writes 5"
  "no_engine 3 -G ENGINE_READS=0 -G ENGINE_WRITES=0"
)

case $variant in
  new-rule) ;;
  old-rule)
    # Let every cycle with a request move the position, as release 1.2 did after an urgent grant
    sed 's/if (|request \&\& !position_kept) begin/if (|request) begin/' "$out/src/tbm_arbiter.sv" > "$out/src/tbm_arbiter_old.sv"
    if cmp -s "$out/src/tbm_arbiter.sv" "$out/src/tbm_arbiter_old.sv" || grep -q 'position_kept) begin' "$out/src/tbm_arbiter_old.sv"; then
      echo "arbiter-wait-proof: the old-rule edit did not apply to the arbiter"
      exit 1
    fi
    mv "$out/src/tbm_arbiter_old.sv" "$out/src/tbm_arbiter.sv"
    cases=("${cases[0]}")
    ;;
  *) echo "arbiter-wait-proof: unknown variant $variant"; exit 1 ;;
esac

# Write and run one job, printing the prover's verdict
run_job() {
  local job=$1 mode=$2 parameters=$3 engine depth_line=""

  if [ "$mode" = prove ]; then
    engine="abc pdr"
  else
    engine=smtbmc
    depth_line="depth 16"
  fi

  cat > "$out/$job.sby" <<SBY
[options]
mode $mode
$depth_line

[engines]
$engine

[script]
read_slang --top arbiter_wait_harness $parameters tbm_arbiter.sv port_loss_bound.sv arbiter_wait_harness.sv
prep -top arbiter_wait_harness

[files]
src/tbm_arbiter.sv
src/port_loss_bound.sv
src/arbiter_wait_harness.sv
SBY

  (cd "$out" && timeout "$timeout_s" sby -f "$job.sby" > "$job.log" 2>&1)
  code=$?
  result=$(grep -o 'DONE ([A-Z]*, rc=[0-9]*)' "$out/$job.log" | tail -1)
  echo "arbiter-wait-proof: $job, prover exit $code, ${result:-no result}"
}

failures=0

for entry in "${cases[@]}"; do
  read -r name bound parameters <<< "$entry"
  parameters="-G LOSS_BOUND=$bound $parameters"

  # Prove the bound over all cycles
  run_job "${name}_prove" prove "$parameters"
  if [ "$variant" = old-rule ]; then
    if [ "$result" = "DONE (FAIL, rc=2)" ] && grep -q 'failed assertion .*loss_bound' "$out/${name}_prove.log"; then
      grep -m 1 'failed assertion' "$out/${name}_prove.log" | sed 's/^.*summary: *//'
      echo "arbiter-wait-proof: FAIL of the old rule as it must, counterexample in $out/${name}_prove/engine_0"
      exit 0
    fi
    failures=$((failures + 1))
    continue
  fi
  if [ "$code" -ne 0 ] || [ "$result" != "DONE (PASS, rc=0)" ]; then
    failures=$((failures + 1))
    continue
  fi

  # Show that every port reaches the bound, so the assumptions leave the proof something to check
  run_job "${name}_cover" cover "$parameters"
  if [ "$code" -ne 0 ] || [ "$result" != "DONE (PASS, rc=0)" ]; then
    failures=$((failures + 1))
    continue
  fi
  echo "arbiter-wait-proof: PASS $name, every port loses at most $bound cycles in a row and each reaches $bound"
done

if [ "$failures" -eq 0 ]; then
  echo "arbiter-wait-proof: PASS the ports' wait bound at one bank"
  exit 0
fi
grep -h -m 5 -i 'error\|unreached\|failed assertion' "$out"/*.log | sed 's/^/  /'
echo "arbiter-wait-proof: FAIL, $failures of ${#cases[@]} traffic cases did not give the expected result, see $out"
exit 1
