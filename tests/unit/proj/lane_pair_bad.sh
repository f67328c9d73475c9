#!/usr/bin/env bash
# ----------------------------------------------------------------------
# lane_pair_bad.sh -- projection unit test on an out-of-range lane pair read
# ----------------------------------------------------------------------
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD:-$root/build/unit_proj_bad}
cases=${CASES:-tests/cases/unit_proj}
cd "$root"
mkdir -p "$build"

rtl=(
  rtl/anemone_pmi_pkg.sv
  rtl/anemone_pmi_clock_gate.sv
  rtl/anemone_pmi_proj_operands.sv
  rtl/anemone_pmi_proj_compressor.sv
  rtl/anemone_pmi_proj_element.sv
  rtl/anemone_pmi_proj_lanes.sv
  rtl/anemone_pmi_proj_power.sv
  rtl/anemone_pmi_proj.sv
)

printf '(* blackbox *) module ICGx1_ASAP7_75t_R (input CLK, input ENA, input SE, output GCLK); endmodule\n' \
  > "$build/blackbox.sv"

# The design as Yosys reads it, with the tag pipeline read that drives
# lane_pair moved from index 8 to index 0. That is bit 3 of the constant
# index inverted, which slang rejects in the source as out of range. The
# read outside the array has no value, and Verilator draws one from its
# seed. The sign-off runs drew a pair field of 7, so the second design
# reads all ones there.
cat > "$build/edit.tcl" <<'EOF'
proc listed {path} {
  set file [open $path]
  set names [split [string trim [read $file]] "\n"]
  close $file
  if {[llength $names] != 1} {
    error "expected one name in $path, found [llength $names]"
  }
  return [lindex [split [lindex $names 0] /] 1]
}

set folder  $::env(FOLDER)
set variant $::env(VARIANT)
set read    {t:$memrd_v2 a:src=*anemone_pmi_proj.sv:255.* %i}

yosys read_verilog -sv $::env(BLACKBOX)
yosys read_slang --ignore-assertions {*}$::env(RTL) --top anemone_pmi_proj
yosys proc
yosys flatten
yosys opt_clean
yosys tee -q -o $folder/read.txt select -list {*}$read
yosys tee -q -o $folder/data.txt select -list {*}$read {%co:+$memrd_v2[DATA]} {w:$*} %i
yosys connect -port [listed $folder/read.txt] ADDR 0
if {$variant == "ones"} {
  yosys connect -set [listed $folder/data.txt] 9'h1ff
}
yosys write_verilog -noattr $folder/design.v
EOF

status=0
for variant in outside ones; do
  folder="$build/$variant"
  mkdir -p "$folder"
  FOLDER="$folder" VARIANT=$variant BLACKBOX="$build/blackbox.sv" RTL="${rtl[*]}" \
    yosys -q -c "$build/edit.tcl" > "$folder/yosys.log" 2>&1

  verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j 4 \
    --x-assign unique --x-initial unique \
    --top-module anemone_pmi_proj_tb --Mdir "$folder/obj" \
    rtl/anemone_pmi_pkg.sv tb/models/ICGx1_ASAP7_75t_R.sv "$folder/design.v" \
    tests/unit/proj/anemone_pmi_proj_tb.sv > "$folder/verilator.log" 2>&1

  # Every run must fail on the lane pair
  seeds="1 2 3 4"
  if [ $variant = ones ]; then
    seeds=1
  fi
  for seed in $seeds; do
    log="$folder/seed$seed.log"
    "$folder/obj/Vanemone_pmi_proj_tb" +cases="$cases" +latency=3 +verilator+seed+$seed > "$log" 2>&1 || true
    echo "$variant, seed $seed: $(grep -c "^ERROR lane beam" "$log" || true) lane cycles with a wrong pair," \
         "first: $(grep -m 1 "^ERROR lane beam" "$log" || true)"
    if grep -q "^TEST PASS" "$log" || ! grep -q "^ERROR lane beam" "$log"; then
      status=1
    fi
  done
done
exit $status
