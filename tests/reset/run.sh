#!/bin/sh
# ----------------------------------------------------------------------
# run.sh -- four-state reset simulation of the whole block
# ----------------------------------------------------------------------

set -e
cd "$(dirname "$0")/../.."

case "$1" in
  "")    variant=good ;;
  --bad) variant=bad ;;
  *)     echo "usage: $0 [--bad]"; exit 2 ;;
esac

build=${RESET_BUILD:-build/reset_four_state}_$variant
rm -rf "$build"
mkdir -p "$build"
for tool in yosys iverilog vvp patch ${PYTHON:-python3}; do
  command -v "$tool" > /dev/null || { echo "FAIL four-state reset: $tool not found"; exit 1; }
done

# Sources, or a patched copy of them for the bad case
source_dir=.
if [ $variant = bad ]; then
  source_dir=$build/source
  mkdir -p "$source_dir"
  cp -r rtl "$source_dir/rtl"
  patch -s -p1 -d "$source_dir" < tests/cases/reset_bad/rpt_last_no_reset.patch
fi
${PYTHON:-python3} -c "import json; print('\n'.join('$source_dir/' + name for name in json.load(open('design.json'))['files']))" \
  > "$build/files.f"

# Generic netlist and testbench
status=0
RESET_BUILD=$build timeout 300 yosys -q -l "$build/elaborate.log" -c tests/reset/elaborate.tcl > /dev/null 2>&1 || status=$?
if [ $status -ne 0 ]; then
  tail -n 5 "$build/elaborate.log"
  echo "FAIL four-state reset: elaboration failed"
  exit 1
fi
if grep -q -E '^[[:space:]]*initial' "$build/anemone_pmi_netlist.v"; then
  echo "FAIL four-state reset: the netlist gives a start value"
  exit 1
fi
${PYTHON:-python3} tests/reset/gates.py "$build/anemone_pmi_netlist.v" "$build/gates.vh" > "$build/gates.log" || status=1
timeout 300 iverilog -g2012 -I "$build" -s reset_tb -o "$build/reset_tb.vvp" tests/reset/reset_tb.sv \
  "$build/anemone_pmi_netlist.v" tb/models/ICGx1_ASAP7_75t_R.sv tb/models/fakeram7_128x64.sv \
  tb/models/fakeram_256x64.sv tb/models/fakeram_256x128.sv > "$build/compile.log" 2>&1 || status=1
if [ $status -ne 0 ]; then
  tail -n 5 "$build/compile.log"
  echo "FAIL four-state reset: testbench build failed"
  exit 1
fi

# Each run starts from the unknown state, at two phases of reg_clk
runs="both core_alone register_alone"
[ $variant = bad ] && runs=both
failed=0
for run in $runs; do
  for phase in 1.37 3.91; do
    log=$build/${run}_$phase.log
    timeout 120 vvp -n "$build/reset_tb.vvp" +run=$run +phase=$phase > "$log" 2>&1 || true
    grep -E '^(ERROR|PASS|FAIL|- )' "$log" | sed "s/^/$run phase $phase: /"
    grep -q "^PASS reset $run\$" "$log" || failed=$((failed + 1))
  done
done

if [ $failed -eq 0 ]; then
  echo "PASS four-state reset: no unknown control output after any reset"
else
  echo "FAIL four-state reset: $failed runs with an unknown or wrong output"
  exit 1
fi
