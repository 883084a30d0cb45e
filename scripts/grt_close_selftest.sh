#!/bin/bash
# The close of the incremental global route (flow/grt_close.tcl) must leave to the detailed router only an
# overflow of one track on an edge and at most 16 in all, send a larger one to a full route, and leave routes
# from which parasitics can be estimated. The kit's gcd design is taken through its clock tree in
# build/grt-close-selftest, and each case cuts the routing capacity to the overflow that it wants
# (tests/cases/grt_close_trial.tcl).
# The expected verdicts were read off OpenROAD 26Q2's router tables on that design; another router version may
# need them read again.
set -uo pipefail
cd "$(dirname "$0")/.."
: "${FLOW_HOME:=/opt/orfs/flow}"
work=$PWD/build/grt-close-selftest
mkdir -p "$work"
odb=$work/results/asap7/gcd/base/4_cts.odb
if [ ! -f "$odb" ]; then
  make -C "$FLOW_HOME" WORK_HOME="$work" DESIGN_CONFIG=designs/asap7/gcd/config.mk NUM_CORES=4 cts \
    > "$work/gcd.log" 2>&1 || { echo "grt_close_selftest: the gcd flow failed ($work/gcd.log)"; exit 1; }
fi
status=0
# adjustment, move, expected verdict, what the router's table shows
while read -r adjustment move expected what; do
  log=$work/case_${adjustment}_${move}.log
  DPE_ROOT=$PWD GRT_CLOSE_ODB=$odb GRT_CLOSE_ADJUSTMENT=$adjustment GRT_CLOSE_MOVE=$move \
    FLOW_HOME=$FLOW_HOME GRT_CLOSE_REPORT=$work/congestion_${adjustment}.rpt \
    openroad -no_init -no_splash -exit tests/cases/grt_close_trial.tcl > "$log" 2>&1
  verdict=$(sed -n 's/^VERDICT //p' "$log")
  estimate=$(sed -n 's/^ESTIMATE //p' "$log")
  if [ "$estimate" != "0 " ]; then
    echo "  $adjustment move $move: no parasitic estimate after the close ('${estimate:-none}'); log $log"
    status=1
  elif [ "$verdict" = "$expected" ]; then
    echo "  $adjustment move $move: $verdict, as expected ($what)"
  else
    echo "  $adjustment move $move: '${verdict:-none}' where $expected was expected ($what); log $log"
    status=1
  fi
done <<'CASES'
0.70 0 clean no overflow
0.72 0 left 2 tracks over, at most 1 on an edge
0.74 0 over 2 tracks over, 2 on one edge
0.78 0 over 22 tracks over, at most 4 on an edge
0.80 1 over 29 tracks over, at most 4 on an edge, with one cell moved
CASES
if [ $status -ne 0 ]; then
  echo "grt_close_selftest: failed"
  exit 1
fi
echo "grt_close_selftest: passed"
