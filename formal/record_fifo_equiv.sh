#!/bin/bash
# Record FIFO: prove the slot 7 clock gate edit invisible at the FIFO ports
set -euo pipefail
cd "$(dirname "$0")/.."
out=build/formal/record_fifo
rm -rf "$out"
mkdir -p "$out"

for tool in sby yosys yices-smt2; do
  command -v "$tool" >/dev/null || { echo "record_fifo_equiv: $tool is missing"; exit 1; }
done

# Make the edited copy and a faulty one from the current RTL
# The edited copy ties the clock input of slot 7's AND gate at 1 and leaves its latch alone. The
# faulty copy holds slot 7's enable low instead.
python3 - "$out" <<'PY'
import sys
out = sys.argv[1]
fifo = open("rtl/dpe_fifo.sv").read()
icg = open("rtl/dpe_icg.sv").read()

def replace_once(text, old, new, name):
    if text.count(old) != 1:
        sys.exit(f"record_fifo_equiv: {name} is not as expected")
    return text.replace(old, new)

fifo = replace_once(fifo, "module dpe_fifo #(", "module dpe_fifo_edited #(", "rtl/dpe_fifo.sv")
instance = "    dpe_icg u_icg (\n"
enable = "      .enable      (push && (write_pointer == POINTER_BITS'(i))),\n"
for text in (instance, enable):
    replace_once(fifo, text, text, "the slot clock gate in rtl/dpe_fifo.sv")
icg = replace_once(icg, "module dpe_icg (", "module dpe_icg_edited #(\n  parameter bit STUCK_HIGH = 1'b0\n) (",
                   "rtl/dpe_icg.sv")
icg = replace_once(icg, "  assign gated_clk = clk & enable_latched;\n",
                   "  assign gated_clk = (STUCK_HIGH ? 1'b1 : clk) & enable_latched;\n", "rtl/dpe_icg.sv")

edited = fifo.replace(instance, "    dpe_icg_edited #(.STUCK_HIGH (i == 7)) u_icg (\n")
faulty = fifo.replace(enable, "      .enable      ((i != 7) && push && (write_pointer == POINTER_BITS'(i))),\n")
open(f"{out}/edited.sv", "w").write(icg + "\n" + edited)
open(f"{out}/faulty.sv", "w").write(faulty)
PY
cp formal/record_fifo_equiv.sby formal/record_fifo_check.sv rtl/dpe_icg.sv rtl/dpe_fifo.sv rtl/dpe_completion.sv "$out/"

# Run every task and require its expected verdict
# Only equal must pass. The empty and scan tasks show where the edit can be seen, and faulty shows
# that the environment catches a real fault.
cd "$out"
status=0
for task in equal empty scan faulty room overrun; do
  echo "record_fifo_equiv: task $task"
  start=$SECONDS
  timeout 600 sby -f record_fifo_equiv.sby "$task" > "$task.log" 2>&1 || true
  verdict=$(grep -oE "DONE \((PASS|FAIL)" "$task.log" | awk '{print $2}' | tr -d '(' || true)
  want=FAIL
  case $task in equal|room) want=PASS ;; esac
  echo "record_fifo_equiv: task $task: ${verdict:-no verdict} (expected $want) in $((SECONDS - start)) s"
  [ "$verdict" = "$want" ] || status=1
done
[ $status = 0 ] && echo "record_fifo_equiv: PASS" || echo "record_fifo_equiv: FAIL"
exit $status
