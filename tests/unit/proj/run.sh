#!/usr/bin/env bash
# ----------------------------------------------------------------------
# run.sh -- projection unit test at both lane counts
# ----------------------------------------------------------------------
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD:-$root/build/unit_proj}
cases=${CASES:-tests/cases/unit_proj}
cd "$root"

sources=(
  rtl/anemone_pmi_clock_gate.sv
  tb/models/ICGx1_ASAP7_75t_R.sv
  rtl/anemone_pmi_proj_operands.sv
  rtl/anemone_pmi_proj_compressor.sv
  rtl/anemone_pmi_proj_element.sv
  rtl/anemone_pmi_proj_lanes.sv
  rtl/anemone_pmi_proj_power.sv
  rtl/anemone_pmi_proj.sv
  tests/unit/proj/anemone_pmi_proj_tb.sv
)

status=0
for lanes in 8 4; do
  # The package is built at LANES = 8, so LANES = 4 uses an edited copy.
  mkdir -p "$build/lanes$lanes"
  sed "s/localparam int LANES  = 8;/localparam int LANES  = $lanes;/" rtl/anemone_pmi_pkg.sv > "$build/lanes$lanes/anemone_pmi_pkg.sv"
  grep -q "LANES  = $lanes;" "$build/lanes$lanes/anemone_pmi_pkg.sv"

  verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j 4 \
    --top-module anemone_pmi_proj_tb --Mdir "$build/lanes$lanes/obj" \
    "$build/lanes$lanes/anemone_pmi_pkg.sv" "${sources[@]}" > "$build/lanes$lanes/build.log" 2>&1

  for latency in 3 6; do
    log="$build/lanes$lanes/latency$latency.log"
    "$build/lanes$lanes/obj/Vanemone_pmi_proj_tb" +cases="$cases" +latency=$latency > "$log" 2>&1 || true
    grep -E "^TEST|^ERROR|Assertion" "$log" | head -3 || true
    grep -q "^TEST PASS" "$log" || status=1
  done
done
exit $status
