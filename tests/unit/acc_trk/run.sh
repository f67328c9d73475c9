#!/usr/bin/env bash
# ----------------------------------------------------------------------
# run.sh -- accumulation and tracking unit test at both lane counts
# ----------------------------------------------------------------------
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD:-$root/build/unit_proj/acc_trk}
cases=${CASES:-tests/cases/unit_acc_trk}
cd "$root"

sources=(
  rtl/anemone_pmi_clock_gate.sv
  tb/models/ICGx1_ASAP7_75t_R.sv
  tb/models/fakeram7_128x64.sv
  tb/models/fakeram_256x64.sv
  rtl/anemone_pmi_sram_128x64.sv
  rtl/anemone_pmi_sram_256x64.sv
  rtl/anemone_pmi_acc.sv
  rtl/anemone_pmi_trk.sv
  tests/unit/acc_trk/anemone_pmi_acc_trk_tb.sv
)

status=0
for lanes in 8 4; do
  # Each LANES value builds from an edited copy of the package.
  mkdir -p "$build/lanes$lanes"
  sed -E "s/localparam int LANES  = [48];/localparam int LANES  = $lanes;/" rtl/anemone_pmi_pkg.sv > "$build/lanes$lanes/anemone_pmi_pkg.sv"
  grep -q "LANES  = $lanes;" "$build/lanes$lanes/anemone_pmi_pkg.sv"

  verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j 4 \
    --top-module anemone_pmi_acc_trk_tb --Mdir "$build/lanes$lanes/obj" \
    "$build/lanes$lanes/anemone_pmi_pkg.sv" "${sources[@]}" > "$build/lanes$lanes/build.log" 2>&1

  log="$build/lanes$lanes/run.log"
  "$build/lanes$lanes/obj/Vanemone_pmi_acc_trk_tb" +cases="$cases" > "$log" 2>&1 || true
  grep -E "^TEST|^ERROR|Assertion" "$log" | head -5 || true
  grep -q "^TEST PASS" "$log" || status=1
done
exit $status
