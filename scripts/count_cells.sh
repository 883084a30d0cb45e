#!/bin/bash
# Count cells of the flat design at both pipeline sizes
set -euo pipefail
cd "$(dirname "$0")/.."
out=build/count
mkdir -p "$out"
lib=$FLOW_HOME/platforms/asap7/lib/NLDM
files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# Unpack the LVT SS views once
for group in SIMPLE_LVT_SS_nldm_211120 AO_LVT_SS_nldm_211120 OA_LVT_SS_nldm_211120 INVBUF_LVT_SS_nldm_220122; do
  [ -f "$out/$group.lib" ] || zcat "$lib/asap7sc7p5t_$group.lib.gz" > "$out/$group.lib"
done
cp -f "$lib/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib" "$out/SEQ_LVT_SS.lib"
liberty="-liberty $out/SIMPLE_LVT_SS_nldm_211120.lib -liberty $out/AO_LVT_SS_nldm_211120.lib"
liberty="$liberty -liberty $out/OA_LVT_SS_nldm_211120.lib -liberty $out/INVBUF_LVT_SS_nldm_220122.lib"
liberty="$liberty -liberty $out/SEQ_LVT_SS.lib"

for stages in 16 32; do
  echo "count: synthesizing STAGES=$stages"
  TMPDIR=/tmp yosys -q -l "$out/stages$stages.log" -p "
    read_liberty -lib $lib/fakeram7_64x256.lib
    read_liberty -lib $lib/fakeram_256x128.lib
    read_liberty -lib $lib/fakeram_256x64.lib
    read_liberty -lib $lib/fakeregfile_64x64.lib
    read_slang $files --top dpe -G STAGES=$stages
    synth -top dpe -flatten
    dfflibmap -liberty $out/SEQ_LVT_SS.lib
    abc -D 943 $liberty
    opt_clean -purge
    tee -o $out/stages$stages.txt stat $liberty" > /dev/null
  cells=$(awk '/cells$/ {print $1; exit}' "$out/stages$stages.txt")
  area=$(awk -F': ' '/Chip area/ {print $2; exit}' "$out/stages$stages.txt")
  [ -n "$cells" ] || { echo "count: no cell count for STAGES=$stages"; exit 1; }
  echo "count: STAGES=$stages cells $cells area_um2 $area"
done
