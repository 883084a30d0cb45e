#!/bin/bash
# scripts/eco_port_check.py must pass only where the ECO stage's reading of the worst input-port path at SS lies
# within the margin of sign-off's, and fail where it lies apart, where the stage's line is missing, or where
# sign-off's facts are cut off. The cases in tests/cases/eco_port are written here: signoff_ss.tsv holds
# sign-off's figure of run Z (-3.02 ps, desc_data[31] to u_admission/p_stage[56]) among rows that the check must
# leave out (a port endpoint, a recovery check, a hold row, a register path); stage_before.log is run Z's ECO
# reading of +5.1 ps (the stage's worst path there, so the port path read at least that), 8.1 ps apart.
set -uo pipefail
cd "$(dirname "$0")/.."
cases=tests/cases/eco_port
work=build/eco-port-check-selftest
rm -rf "$work"
status=0
# case name, facts file, stage log, expected exit status
while read -r name facts log expected; do
  mkdir -p "$work/$name/timing/func/SS"
  cp "$cases/$facts" "$work/$name/timing/func/SS/sta.tsv"
  python3 scripts/eco_port_check.py --stage-log "$cases/$log" --signoff "$work/$name" --margin 5 \
    > "$work/$name.log" 2>&1
  got=$?
  if [ "$got" -eq "$expected" ]; then
    echo "  $name: exit $got, as expected: $(tail -1 "$work/$name.log")"
  else
    echo "  $name: exit $got where $expected was expected:"; sed 's/^/    /' "$work/$name.log"
    status=1
  fi
done <<'CASES'
agree signoff_ss.tsv stage_after.log 0
apart signoff_ss.tsv stage_before.log 1
no-line signoff_ss.tsv stage_none.log 1
cut-off signoff_cut.tsv stage_after.log 1
CASES
# The figures of the passing case must be the ones read
grep -q "sign-off: -3.0 ps, desc_data\[31\] to u_admission/p_stage\[56\]" "$work/agree.log" || {
  echo "  agree: sign-off's figure was not read as -3.0 ps from desc_data[31]"; status=1; }
grep -q "ECO stage: -1.2 ps" "$work/agree.log" || { echo "  agree: the stage's last reading was not taken"; status=1; }
if [ $status -ne 0 ]; then
  echo "eco_port_check_selftest: failed"
  exit 1
fi
echo "eco_port_check_selftest: passed"
