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

# The schedule tables must be the generator's output for this model
python3 tests/unit/sinr/schedule.py --package > "$BUILD/schedule_pkg.sv"
if ! cmp -s "$BUILD/schedule_pkg.sv" "$RTL/anemone_pmi_sinr_schedule_pkg.sv"; then
  echo "BENCH FAIL: $RTL/anemone_pmi_sinr_schedule_pkg.sv differs from schedule.py --package"
  exit 1
fi

if [ "${1:-verilator}" = icarus ]; then
  iverilog -g2012 -o "$BUILD/sinr_tb.vvp" $SOURCES
  SIMULATE="vvp -n $BUILD/sinr_tb.vvp"
else
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 \
    --top-module sinr_tb --Mdir "$BUILD/obj" -o sinr_tb $SOURCES
  SIMULATE="$BUILD/obj/sinr_tb"
fi

# Mixed grant gaps, then the grant low every other cycle from the
# covariance engine's first write
for GRANT in "" +alternate; do
  $SIMULATE $GRANT | tee "$BUILD/run$GRANT.log"
  grep -q '^BENCH PASS' "$BUILD/run$GRANT.log"
  ! grep -q 'BENCH FAIL' "$BUILD/run$GRANT.log"
done

# A grant low every other cycle of the whole window lies outside the
# interface, and the search must then be seen reading overwritten entries
$SIMULATE +alternate_whole > "$BUILD/run+alternate_whole.log" || true
grep -q 'after the next subband wrote it' "$BUILD/run+alternate_whole.log"
! grep -q '^BENCH PASS' "$BUILD/run+alternate_whole.log"
echo "grant outside the interface: $(grep -c 'after the next subband wrote it' "$BUILD/run+alternate_whole.log") overwritten entries read, as expected"
