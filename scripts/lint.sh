#!/bin/bash
# Elaborate the RTL with the synthesis front end and with Verilator's linter
set -euo pipefail
cd "$(dirname "$0")/.."
files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
libs=""
for macro in fakeram7_64x256 fakeram_256x128 fakeram_256x64 fakeregfile_64x64; do
  libs="$libs read_liberty -lib $FLOW_HOME/platforms/asap7/lib/NLDM/$macro.lib;"
done
echo "lint: slang elaboration"
TMPDIR=/tmp yosys -q -p "$libs read_slang $files --top dpe"
echo "lint: verilator"
verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM -Wno-PINCONNECTEMPTY \
  $files tb/models/*.sv --top-module dpe
echo "lint: clean"
