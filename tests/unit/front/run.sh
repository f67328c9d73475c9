#!/bin/sh
# ----------------------------------------------------------------------
# run.sh -- build and run the control front-end unit tests
# ----------------------------------------------------------------------

set -e
cd "$(dirname "$0")/../../.."
build=build/unit_front
package_lanes=$(sed -n -E 's/.*localparam int LANES  = ([48]);.*/\1/p' rtl/anemone_pmi_pkg.sv)

# Every run starts from random flip-flop and memory contents.
random="+verilator+rand+reset+2 +verilator+seed+${SEED:-1}"
status=0

for lanes in 4 8; do
  # Each LANES value builds from an edited copy of the package.
  work="$build/lanes$lanes"
  mkdir -p "$work/front"
  sed -E "s/localparam int LANES  = [48];/localparam int LANES  = $lanes;/" rtl/anemone_pmi_pkg.sv > "$work/anemone_pmi_pkg.sv"
  grep -q "LANES  = $lanes;" "$work/anemone_pmi_pkg.sv"

  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 --x-initial unique --x-assign unique \
    --top-module front_tb --Mdir "$work/front" -o front_tb \
    "$work/anemone_pmi_pkg.sv" rtl/anemone_pmi_sync.sv rtl/anemone_pmi_clock_gate.sv \
    rtl/anemone_pmi_sram_128x64.sv rtl/anemone_pmi_seq.sv rtl/anemone_pmi_ebuf.sv rtl/anemone_pmi_out.sv \
    tb/models/ICGx1_ASAP7_75t_R.sv tb/models/fakeram7_128x64.sv \
    tests/unit/front/front_tb.sv > "$work/front/build.log" 2>&1
  echo "LANES = $lanes"

  # Hand-worked schedules
  for name in one_subband three_subbands back_to_back bad_header early_eop held_header report_stall; do
    "$work/front/front_tb" $random +test="$name" > "$work/front/$name.log" || true
    grep -v '^- ' "$work/front/$name.log"
    tail -n 6 "$work/front/$name.log" | grep -q '^BENCH PASS' || status=1
  done

  # Cycle counts of the model's cases without register or reset
  # traffic, which are written at the package's LANES only
  if [ "$lanes" = "$package_lanes" ]; then
    for name in onesub backpressure codebook stalls workload malformed registers_free; do
      "$work/front/front_tb" $random +case="$name" > "$work/front/case_$name.log" || true
      grep -v '^- ' "$work/front/case_$name.log"
      tail -n 6 "$work/front/case_$name.log" | grep -q '^BENCH PASS' || status=1
    done
  fi

  # Random cases scheduled by the reference model
  ${PYTHON:-python3} tests/unit/front/fuzz_cases.py --count 60 --seed 1 --lanes "$lanes" --out "$work/fuzz" \
    > "$work/fuzz.log"
  passed=0
  index=0
  while [ $index -lt 60 ]; do
    "$work/front/front_tb" $random +case=fuzz$index +cases="$work/fuzz" > "$work/front/fuzz$index.log" || true
    if tail -n 6 "$work/front/fuzz$index.log" | grep -q '^BENCH PASS'; then
      passed=$((passed + 1))
    else
      grep -v '^- ' "$work/front/fuzz$index.log"
      status=1
    fi
    index=$((index + 1))
  done
  echo "random cases: $passed of 60 match the model's cycle counts"
done

# Register port, register file and resets
# The synchronizer model replaces rtl/anemone_pmi_sync.sv here, so that a
# change near an edge is taken at that edge or the next, and the bench
# runs once for each model seed.
mkdir -p "$build/regs"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 --x-initial unique --x-assign unique \
  --top-module regs_tb --Mdir "$build/regs" -o regs_tb \
  tests/unit/front/sync_model.sv rtl/anemone_pmi_clock_gate.sv rtl/anemone_pmi_regs.sv \
  tb/models/ICGx1_ASAP7_75t_R.sv tests/unit/front/regs_tb.sv > "$build/regs/build.log" 2>&1
for sync_seed in ${SYNC_SEEDS:-1 2 3 4}; do
  "$build/regs/regs_tb" $random +sync_seed=$sync_seed > "$build/regs/regs$sync_seed.log" || true
  grep -v '^- ' "$build/regs/regs$sync_seed.log"
  tail -n 6 "$build/regs/regs$sync_seed.log" | grep -q '^BENCH PASS' || status=1
done

exit $status
