#!/usr/bin/env bash
# ----------------------------------------------------------------------
# run.sh -- projection unit test at both lane counts
# ----------------------------------------------------------------------
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD:-$root/build/unit_proj}
cases=${CASES:-tests/cases/unit_proj}
cd "$root"

rtl=(
  rtl/anemone_pmi_clock_gate.sv
  rtl/anemone_pmi_proj_operands.sv
  rtl/anemone_pmi_proj_compressor.sv
  rtl/anemone_pmi_proj_element.sv
  rtl/anemone_pmi_proj_lanes.sv
  rtl/anemone_pmi_proj_power.sv
  rtl/anemone_pmi_proj.sv
)

status=0
for lanes in 8 4; do
  # Each LANES value builds from an edited copy of the package.
  mkdir -p "$build/lanes$lanes"
  sed -E "s/localparam int LANES  = [48];/localparam int LANES  = $lanes;/" rtl/anemone_pmi_pkg.sv > "$build/lanes$lanes/anemone_pmi_pkg.sv"
  grep -q "LANES  = $lanes;" "$build/lanes$lanes/anemone_pmi_pkg.sv"

  # The RTL as written, and as Yosys reads it, since read_slang has
  # misread some part-selects that Verilator reads right
  printf '(* blackbox *) module ICGx1_ASAP7_75t_R (input CLK, input ENA, input SE, output GCLK); endmodule\n' \
    > "$build/lanes$lanes/blackbox.sv"
  yosys -q -p "read_verilog -sv $build/lanes$lanes/blackbox.sv;
               read_slang --ignore-assertions $build/lanes$lanes/anemone_pmi_pkg.sv ${rtl[*]} --top anemone_pmi_proj;
               proc; flatten; opt_clean; write_verilog -noattr $build/lanes$lanes/yosys_rtl.v" > "$build/lanes$lanes/yosys.log" 2>&1

  for reader in verilator yosys; do
    if [ $reader = verilator ]; then
      design=("${rtl[@]}")
    else
      design=("$build/lanes$lanes/yosys_rtl.v")
    fi
    verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j 4 \
      --top-module anemone_pmi_proj_tb --Mdir "$build/lanes$lanes/$reader" \
      "$build/lanes$lanes/anemone_pmi_pkg.sv" tb/models/ICGx1_ASAP7_75t_R.sv "${design[@]}" \
      tests/unit/proj/anemone_pmi_proj_tb.sv > "$build/lanes$lanes/$reader.log" 2>&1

    # Operands arrive 3 cycles after their reads in the block, and the
    # output window leaves room for 5.
    for latency in 3 5; do
      log="$build/lanes$lanes/${reader}_latency$latency.log"
      "$build/lanes$lanes/$reader/Vanemone_pmi_proj_tb" +cases="$cases" +latency=$latency > "$log" 2>&1 || true
      echo "$reader: $(grep -E "^TEST|^ERROR|Assertion" "$log" | head -3 || true)"
      grep -q "^TEST PASS" "$log" || status=1
    done
  done
done
exit $status
