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
  grep -E '^(mode |  (clk|ring_clk|WNS|TNS))' "$FLOW_REPORTS/place_$mode.txt" >> "$summary"
  grep -E '^  (cells|utilization)' "$FLOW_REPORTS/place_$mode.txt" | sort -u > "$FLOW_REPORTS/place_area.txt"
done
cat "$FLOW_REPORTS/place_area.txt" >> "$summary"
echo "flow_report: layout picture"
QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -gui -exit "$DPE_ROOT/flow/save_image.tcl" \
  > "$FLOW_REPORTS/place_image.txt" 2>&1 || echo "flow_report: picture failed, see place_image.txt" >> "$summary"
cat "$summary"
