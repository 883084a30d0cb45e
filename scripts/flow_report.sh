#!/bin/sh
# Placement report: timing of both modes at SS, utilization and a layout picture
set -e
mkdir -p "$FLOW_REPORTS"
summary="$FLOW_REPORTS/place_summary.txt"
rm -f "$summary"
for mode in func shift; do
  echo "flow_report: timing in $mode"
  DPE_MODE=$mode openroad -no_init -no_splash -exit -threads "${FLOW_THREADS:-4}" "$DPE_ROOT/flow/report_place.tcl" \
    > "$FLOW_REPORTS/place_$mode.txt" 2>&1 || { tail "$FLOW_REPORTS/place_$mode.txt"; exit 1; }
  grep -E '^(mode |  (clk|ring_clk) WNS)' "$FLOW_REPORTS/place_$mode.txt" >> "$summary"
  grep -E '^  (cells|utilization)' "$FLOW_REPORTS/place_$mode.txt" | sort -u > "$FLOW_REPORTS/place_area.txt"
done
cat "$FLOW_REPORTS/place_area.txt" >> "$summary"
echo "flow_report: layout picture"
lef="$FLOW_HOME/platforms/asap7/lef"
echo "read_db $FLOW_RESULTS/3_3_place_gp.odb
write_def $FLOW_REPORTS/place.def" > "$FLOW_REPORTS/write_def.tcl"
openroad -no_init -no_splash -exit "$FLOW_REPORTS/write_def.tcl" > "$FLOW_REPORTS/place_image.txt" 2>&1
klayout -zz -r "$DPE_ROOT/flow/save_image.py" -rd design="$FLOW_REPORTS/place.def" -rd picture="$FLOW_REPORTS/place.png" \
  -rd lefs="$lef/asap7_tech_1x_201209.lef $(ls $lef/asap7sc7p5t_28_*_1x_220121a.lef | tr '\n' ' ') $lef/fakeram7_64x256.lef $lef/fakeram_256x128.lef $lef/fakeram_256x64.lef $lef/fakeregfile_64x64.lef" \
  >> "$FLOW_REPORTS/place_image.txt" 2>&1 || { echo "flow_report: picture failed, see place_image.txt"; exit 1; }
cat "$summary"
