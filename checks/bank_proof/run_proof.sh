#!/usr/bin/env bash
# Bank write-data mask proof

set -uo pipefail

out=$1
variant=${2:-current}
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
timeout_s=${BANK_PROOF_TIMEOUT_S:-600}

rm -rf "$out"
mkdir -p "$out/src"

# Check the release 1.3 copy against its commit
bash "$here/release_bank_copy.sh" check "$here/tbm_bank_release_1_3.sv" || exit 1

# Copy the RTL without its concurrent assertions, which the formal front end cannot read
for file in tbm_pkg tbm_clock_gate tbm_arbiter tbm_bank; do
  test -s "$root/rtl/$file.sv" || { echo "bank-proof: rtl/$file.sv is missing"; exit 1; }
  sed '/^[[:space:]]*assert property/d' "$root/rtl/$file.sv" > "$out/src/$file.sv"
done
sed '/^[[:space:]]*assert property/d' "$here/tbm_bank_release_1_3.sv" > "$out/src/tbm_bank_release_1_3.sv"
cp "$root/sim/icg_cell.sv" "$here/pool_sram_pins.sv" "$here/bank_proof_harness.sv" "$out/src/"

case $variant in
  current) expect=PASS ;;
  wrong-mask)
    # Mask each port's write data with its write flag inverted
    expect=FAIL
    sed -i 's/{128{port_write\[port\]}} & port_wdata/{128{~port_write[port]}} \& port_wdata/' "$out/src/tbm_bank.sv"
    if cmp -s "$root/rtl/tbm_bank.sv" "$out/src/tbm_bank.sv" || ! grep -q '{128{~port_write\[port\]}} & port_wdata' "$out/src/tbm_bank.sv"; then
      echo "bank-proof: the wrong-mask edit did not apply to the bank"
      exit 1
    fi
    ;;
  *) echo "bank-proof: unknown variant $variant"; exit 1 ;;
esac

sources="tbm_pkg.sv icg_cell.sv tbm_clock_gate.sv tbm_arbiter.sv tbm_bank.sv tbm_bank_release_1_3.sv pool_sram_pins.sv bank_proof_harness.sv"

cat > "$out/bank.sby" <<SBY
[options]
mode prove
multiclock on

[engines]
abc pdr

[script]
read_slang --top bank_proof_harness $sources
prep -top bank_proof_harness

[files]
$(for source in $sources; do echo "src/$source"; done)
SBY

# Run the prover
echo "bank-proof: $variant, proving with a ${timeout_s} s limit"
cd "$out"
start=$(date +%s)
timeout "$timeout_s" sby -f bank.sby > sby.log 2>&1
code=$?
result=$(grep -o 'DONE ([A-Z]*, rc=[0-9]*)' sby.log | tail -1)
echo "bank-proof: $variant, prover exit $code, ${result:-no result}, $(( $(date +%s) - start )) s"

if [ "$expect" = PASS ] && [ "$code" -eq 0 ] && [ "$result" = "DONE (PASS, rc=0)" ]; then
  echo "bank-proof: PASS the banks of release 1.3 and rtl/ have equal outputs and SRAM pins"
  exit 0
fi
if [ "$expect" = FAIL ] && [ "$result" = "DONE (FAIL, rc=2)" ] && grep -q 'failed assertion .*write_data_equal' sby.log; then
  grep -m 1 'failed assertion' sby.log | sed 's/^.*summary: *//'
  echo "bank-proof: FAIL of the wrong mask as it must, counterexample in $out/bank/engine_0"
  exit 0
fi
grep -m 5 -i 'error\|failed assertion' sby.log | sed 's/^/  /'
echo "bank-proof: FAIL, expected $expect, see $out/sby.log"
exit 1
