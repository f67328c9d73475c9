#!/bin/sh
# ----------------------------------------------------------------------
# run.sh -- build and run the u_sinr unit testbench
# ----------------------------------------------------------------------
# Usage: run.sh [verilator|icarus]. SINR_RTL names another source folder.
set -e
cd "$(dirname "$0")/../../.."
RTL=${SINR_RTL:-rtl}
BUILD=${SINR_BUILD:-build/unit_sinr}
mkdir -p "$BUILD"
SOURCES="rtl/anemone_pmi_pkg.sv $RTL/anemone_pmi_sinr_schedule_pkg.sv
  tb/models/ICGx1_ASAP7_75t_R.sv rtl/anemone_pmi_clock_gate.sv
  $(ls $RTL/anemone_pmi_sinr*.sv | grep -v schedule_pkg) tests/unit/sinr/sinr_tb.sv"

if [ "${1:-verilator}" = icarus ]; then
  iverilog -g2012 -o "$BUILD/sinr_tb.vvp" $SOURCES
  vvp -n "$BUILD/sinr_tb.vvp"
else
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 \
    --top-module sinr_tb --Mdir "$BUILD/obj" -o sinr_tb $SOURCES
  "$BUILD/obj/sinr_tb"
fi
