#!/bin/sh
# ----------------------------------------------------------------------
# run.sh -- build and run the capture and covariance unit test
# ----------------------------------------------------------------------

set -e
cd "$(dirname "$0")/../../.."
build=build/unit_cap_cov/${SIM:-verilator}
mkdir -p "$build"

sources="rtl/anemone_pmi_pkg.sv rtl/anemone_pmi_clock_gate.sv
  rtl/anemone_pmi_sram_256x128.sv rtl/anemone_pmi_sram_256x64.sv
  rtl/anemone_pmi_cap_slots.sv rtl/anemone_pmi_cap_slot.sv rtl/anemone_pmi_cap.sv
  rtl/anemone_pmi_cov_program.sv rtl/anemone_pmi_cov_buffer.sv rtl/anemone_pmi_cov_multiplier.sv rtl/anemone_pmi_cov_mac.sv
  rtl/anemone_pmi_cov.sv
  tb/models/ICGx1_ASAP7_75t_R.sv tb/models/fakeram_256x128.sv tb/models/fakeram_256x64.sv
  tests/unit/cap_cov/cap_cov_tb.sv"

if [ "${SIM:-verilator}" = icarus ]; then
  iverilog -g2012 -s cap_cov_tb -o "$build/cap_cov_tb.vvp" $sources > "$build/build.log" 2>&1
  simulate="vvp -n $build/cap_cov_tb.vvp"
else
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 --timescale 1ns/1ps \
    --top-module cap_cov_tb --Mdir "$build" -o cap_cov_tb $sources > "$build/build.log" 2>&1
  simulate="$build/cap_cov_tb"
fi

status=0
for name in ${CASES:-first_report same_block dense_block random reset collision repeat}; do
  $simulate +case="$name" > "$build/$name.log" 2>&1 || true
  grep -v -e '^- ' -e 'finish' "$build/$name.log"
  tail -n 5 "$build/$name.log" | grep -q '^PASS' || status=1
done
exit $status
