#!/bin/bash
# Staging: look for a trace that tells the J0 pop edit apart at the ports of dpe_staging
set -euo pipefail
cd "$(dirname "$0")/.."
out=build/formal/staging
rm -rf "$out"
mkdir -p "$out"

for tool in sby yosys yices-smt2; do
  command -v "$tool" >/dev/null || { echo "staging_equiv: $tool is missing"; exit 1; }
done

# Make an unchanged copy and the edited one from the current RTL
python3 - "$out" <<'PY'
import sys
out = sys.argv[1]
source = open("rtl/dpe_staging.sv").read()
pop = "  assign j0_pop = tag_send && !aborted;\n"
if source.count(pop) != 1 or source.count("module dpe_staging #(") != 1:
    sys.exit("staging_equiv: the J0 pop of rtl/dpe_staging.sv is not as expected")
renamed = source.replace("module dpe_staging #(", "module dpe_staging_edited #(")
open(f"{out}/same.sv", "w").write(renamed)
open(f"{out}/edited.sv", "w").write(renamed.replace(pop, "  assign j0_pop = tag_send && aborted;\n"))
PY
cp formal/staging_equiv.sby formal/staging_check.sv rtl/dpe_icg.sv rtl/dpe_fifo.sv rtl/dpe_ghash.sv rtl/dpe_staging.sv "$out/"

# Run the four tasks side by side in one sby call, because separate calls on one file share a status database
# The unchanged copy must match for the whole depth, so that a trace found for the edit comes from the edit.
# The gold copy must never pop an empty keystream FIFO, and the edited one must.
cd "$out"
start=$SECONDS
tasks="same edited pop_gold pop_edited"
echo "staging_equiv: tasks $tasks"
timeout 1800 sby -j 4 -f staging_equiv.sby $tasks > sby.log 2>&1 || true
status=0
for task in $tasks; do
  verdict=$(grep -oE "\[staging_equiv_$task\] DONE \((PASS|FAIL)" sby.log | grep -oE "PASS|FAIL" || true)
  want=PASS
  case $task in edited|pop_edited) want=FAIL ;; esac
  echo "staging_equiv: task $task: ${verdict:-no verdict} (expected $want)"
  grep -h "\[staging_equiv_$task\] summary:   failed assertion" sby.log | head -1 || true
  [ "$verdict" = "$want" ] || status=1
done
echo "staging_equiv: tasks done in $((SECONDS - start)) s"
[ $status = 0 ] && echo "staging_equiv: PASS" || echo "staging_equiv: FAIL"
exit $status
