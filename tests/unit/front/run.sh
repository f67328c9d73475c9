#!/bin/sh
# ----------------------------------------------------------------------
# run.sh -- build and run the control front-end unit tests
# ----------------------------------------------------------------------

set -e
cd "$(dirname "$0")/../../.."
build=build/unit_front
mkdir -p "$build/front" "$build/regs"

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 --x-initial unique --x-assign unique \
  --top-module front_tb --Mdir "$build/front" -o front_tb \
  rtl/anemone_pmi_pkg.sv rtl/anemone_pmi_sync.sv rtl/anemone_pmi_clock_gate.sv \
  rtl/anemone_pmi_sram_128x64.sv rtl/anemone_pmi_seq.sv rtl/anemone_pmi_ebuf.sv rtl/anemone_pmi_out.sv \
  tb/models/ICGx1_ASAP7_75t_R.sv tb/models/fakeram7_128x64.sv \
  tests/unit/front/front_tb.sv > "$build/front/build.log"

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 --x-initial unique --x-assign unique \
  --top-module regs_tb --Mdir "$build/regs" -o regs_tb \
  rtl/anemone_pmi_sync.sv rtl/anemone_pmi_clock_gate.sv rtl/anemone_pmi_regs.sv \
  tb/models/ICGx1_ASAP7_75t_R.sv tests/unit/front/regs_tb.sv > "$build/regs/build.log"

# Every run starts from random flip-flop and memory contents.
random="+verilator+rand+reset+2 +verilator+seed+${SEED:-1}"
status=0

# Hand-worked schedules
for name in one_subband three_subbands back_to_back bad_header early_eop held_header report_stall; do
  "$build/front/front_tb" $random +test="$name" > "$build/front/$name.log" || true
  grep -v '^- ' "$build/front/$name.log"
  tail -n 6 "$build/front/$name.log" | grep -q '^BENCH PASS' || status=1
done

# Cycle counts of the model's cases without register or reset traffic
for name in onesub backpressure codebook stalls workload malformed registers_free; do
  "$build/front/front_tb" $random +case="$name" > "$build/front/case_$name.log" || true
  grep -v '^- ' "$build/front/case_$name.log"
  tail -n 6 "$build/front/case_$name.log" | grep -q '^BENCH PASS' || status=1
done

# Random cases scheduled by the reference model
${PYTHON:-python3} tests/unit/front/fuzz_cases.py --count 60 --seed 1 --out "$build/fuzz" > "$build/fuzz.log"
passed=0
index=0
while [ $index -lt 60 ]; do
  "$build/front/front_tb" $random +case=fuzz$index +cases="$build/fuzz" > "$build/front/fuzz$index.log" || true
  if tail -n 6 "$build/front/fuzz$index.log" | grep -q '^BENCH PASS'; then
    passed=$((passed + 1))
  else
    grep -v '^- ' "$build/front/fuzz$index.log"
    status=1
  fi
  index=$((index + 1))
done
echo "random cases: $passed of 60 match the model's cycle counts"

# Register port, register file and resets
"$build/regs/regs_tb" $random > "$build/regs/regs.log" || true
grep -v '^- ' "$build/regs/regs.log"
tail -n 6 "$build/regs/regs.log" | grep -q '^BENCH PASS' || status=1

exit $status
