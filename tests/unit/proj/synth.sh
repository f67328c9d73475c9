#!/usr/bin/env bash
# ----------------------------------------------------------------------
# synth.sh -- unit cell counts from Yosys, generic and ASAP7-mapped
# ----------------------------------------------------------------------
# Usage: synth.sh UNIT LANES [mapped [timing]]
# Environment: OUT (output folder), RTL (source folder, default rtl), PLACE
set -euo pipefail

unit=$1
lanes=$2
mode=${3:-generic}
timing=${4:-}
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${OUT:-$root/build/unit_proj/synth/${unit}_lanes${lanes}_$mode}
cd "$root"
rtl=${RTL:-rtl}
mkdir -p "$out"

sed -E "s/localparam int LANES  = [48];/localparam int LANES  = $lanes;/" $rtl/anemone_pmi_pkg.sv > "$out/anemone_pmi_pkg.sv"
grep -q "LANES  = $lanes;" "$out/anemone_pmi_pkg.sv"

case $unit in
  proj) files="rtl/anemone_pmi_clock_gate.sv rtl/anemone_pmi_proj_operands.sv rtl/anemone_pmi_proj_compressor.sv
               rtl/anemone_pmi_proj_element.sv
               rtl/anemone_pmi_proj_lanes.sv rtl/anemone_pmi_proj_power.sv rtl/anemone_pmi_proj.sv" ;;
  acc)  files="rtl/anemone_pmi_sram_128x64.sv rtl/anemone_pmi_acc.sv" ;;
  trk)  files="rtl/anemone_pmi_clock_gate.sv rtl/anemone_pmi_sram_256x64.sv rtl/anemone_pmi_trk.sv" ;;
esac

# Kit cells and macros stay black boxes
cat > "$out/blackbox.sv" <<'STUB'
(* blackbox *) module ICGx1_ASAP7_75t_R (input CLK, input ENA, input SE, output GCLK); endmodule
(* blackbox *) module fakeram7_128x64 (input clk, input ce_in, input we_in, input [6:0] addr_in,
                                       input [63:0] wd_in, output [63:0] rd_out); endmodule
(* blackbox *) module fakeram_256x64 (input clk, input ce_in, input we_in, input [7:0] addr_in,
                                      input [63:0] wd_in, output [63:0] rd_out); endmodule
STUB

files=$(echo $files | sed "s#rtl/#$rtl/#g")
top=anemone_pmi_$unit
if [ "$mode" = generic ]; then
  script="read_verilog -sv $out/blackbox.sv; read_slang --ignore-assertions $out/anemone_pmi_pkg.sv $files --top $top;
          synth -flatten -top $top; tee -o $out/stat.txt stat"
  yosys -q -l "$out/yosys.log" -p "$script" > /dev/null
  grep -E "cells$|^ +[0-9]+ +cells|DFF|dff|ICG|fakeram" "$out/stat.txt" | head -20
else
  # The flow's own synthesis steps and settings, on the unit alone
  UNIT_TOP=$top UNIT_SOURCES="$out/anemone_pmi_pkg.sv $files" OUT=$out \
    yosys -q -l "$out/yosys.log" -c tests/unit/proj/synth_unit.tcl > /dev/null
  cat "$out/cells.txt"
fi

# Register-to-register timing of the mapped netlist, placed unless PLACE=0
if [ "$mode" = mapped ] && [ "$timing" = timing ]; then
  NETLIST=$out/netlist.v TOP=$top OUT=$out openroad -no_init -exit tests/unit/proj/timing.tcl > "$out/timing.log" 2>&1
  grep -E "^logic|^placed" "$out/timing.log"
fi
