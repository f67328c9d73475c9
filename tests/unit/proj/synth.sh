#!/usr/bin/env bash
# ----------------------------------------------------------------------
# synth.sh -- unit cell counts from Yosys, generic and ASAP7-mapped
# ----------------------------------------------------------------------
# Usage: synth.sh UNIT LANES [mapped [timing]]
# Environment: OUT (output folder), DELAY (ABC delay target, ps), PLACE
set -euo pipefail

unit=$1
lanes=$2
mode=${3:-generic}
timing=${4:-}
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${OUT:-$root/build/unit_proj/synth/${unit}_lanes${lanes}_$mode}
cd "$root"
mkdir -p "$out"

sed "s/localparam int LANES  = 8;/localparam int LANES  = $lanes;/" rtl/anemone_pmi_pkg.sv > "$out/anemone_pmi_pkg.sv"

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

files=$(echo $files)
top=anemone_pmi_$unit
if [ "$mode" = generic ]; then
  script="read_verilog -sv $out/blackbox.sv; read_slang --ignore-assertions $out/anemone_pmi_pkg.sv $files --top $top;
          synth -flatten -top $top; tee -o $out/stat.txt stat"
else
  lib=$FLOW_HOME/platforms/asap7/lib/NLDM
  libs=""
  for vt in LVT RVT; do
    for group in AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz OA_${vt}_SS_nldm_211120.lib.gz \
                 SIMPLE_${vt}_SS_nldm_211120.lib.gz SEQ_${vt}_SS_nldm_220123.lib; do
      libs="$libs -liberty $lib/asap7sc7p5t_$group"
    done
  done
  dont_use="-dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7* -dont_use SDF* -dont_use ICG* -dont_use DFFHQx4* -dont_use DFFLQ* -dont_use DFFASRHQN* -dont_use DHL* -dont_use DLL*"
  printf "set_driving_cell BUFx2_ASAP7_75t_L\nset_load 3.898\n" > "$out/abc.constr"
  # ABC's delay target is the flow's unless DELAY is given
  delay=${DELAY:-$(sed -n 's/^set synth_delay_ps *//p' flow/settings.tcl)}
  kogge_stone=$FLOW_HOME/platforms/common/lcu_kogge_stone.v
  script="read_verilog -sv $out/blackbox.sv; read_slang --ignore-assertions $out/anemone_pmi_pkg.sv $files --top $top;
          synth -flatten -booth -top $top -run :fine -extra-map $kogge_stone;
          synth -top $top -noabc -run fine:check -extra-map $kogge_stone; chformal -remove; delete t:\$print;
          rename -wire; opt -purge;
          dfflibmap -liberty $lib/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib $dont_use; opt; setundef -zero;
          abc $libs $dont_use -constr $out/abc.constr -D $delay; opt_clean -purge;
          tee -o $out/stat.txt stat; write_verilog -noattr $out/netlist.v"
fi
yosys -q -l "$out/yosys.log" -p "$script" > /dev/null
grep -E "cells$|^ +[0-9]+ +cells|DFF|dff|ICG|fakeram" "$out/stat.txt" | head -20

# Register-to-register timing of the mapped netlist, placed unless PLACE=0
if [ "$mode" = mapped ] && [ "$timing" = timing ]; then
  NETLIST=$out/netlist.v TOP=$top OUT=$out openroad -no_init -exit tests/unit/proj/timing.tcl > "$out/timing.log" 2>&1
  grep -E "^logic|^placed" "$out/timing.log"
fi
