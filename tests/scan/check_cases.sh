#!/usr/bin/env bash
# ----------------------------------------------------------------------
# check_cases.sh -- chain check and tracer on good and bad cases
# ----------------------------------------------------------------------
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cases=tests/cases/scan_check
cd "$root"

status=0

# The good list must pass
if tclsh scripts/scan_check.tcl $cases/good.txt $cases/flops.txt > /dev/null; then
  echo "PASS good list accepted"
else
  echo "FAIL good list rejected"
  status=1
fi

# Each bad list must fail on its own rule and on no other. A crash is
# no rejection, so the rule's FAIL line is required.
for pair in mixed_chain:one_domain missing_flop:every_flop first_stage_tail:chain_end; do
  list=${pair%%:*}
  rule=${pair##*:}
  log=$(tclsh scripts/scan_check.tcl $cases/$list.txt $cases/flops.txt)
  code=$?
  failed=$(grep -c '^FAIL ' <<< "$log")
  if [ $code -eq 1 ] && grep -q "^FAIL $rule " <<< "$log" && [ "$failed" -eq 1 ]; then
    echo "PASS $list rejected: $(grep "^FAIL " <<< "$log" | sed 's/  */ /g')"
  else
    echo "FAIL $list: exit $code, $failed rules failed, expected $rule alone"
    status=1
  fi
done

# The tracer passes the good netlist, and each bad netlist must fail on
# exactly the rules listed with it
traces=tests/cases/scan_check/trace
trace() {
  python3 scripts/scan_chains.py --netlist $traces/$1.v --intended $traces/chains.txt --flops $traces/flops.txt
}

if trace good > /dev/null; then
  echo "PASS good netlist traced"
else
  echo "FAIL good netlist rejected"
  status=1
fi

for pair in broken_net:trace swapped:order bypassed:order,every_flop,parity inverted:parity \
            lost_enable:test_enable; do
  netlist=${pair%%:*}
  rules=${pair##*:}
  log=$(trace $netlist)
  code=$?
  failed=$(grep '^FAIL ' <<< "$log" | awk '{print $2}' | paste -sd, -)
  if [ $code -eq 1 ] && [ "$failed" = "$rules" ] && grep -q '^scan trace: [0-9]* rules failed$' <<< "$log"; then
    echo "PASS $netlist rejected on $rules"
  else
    echo "FAIL $netlist: exit $code, rules failed '$failed', expected '$rules'"
    status=1
  fi
done
exit $status
