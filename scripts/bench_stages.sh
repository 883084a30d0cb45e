#!/usr/bin/env bash
# Bench against a 32-stage build

set -u -o pipefail
cd "$(dirname "$0")/.."

out=build/bench-stages32
jobs=${JOBS:-4}
mkdir -p "$out/obj" "$out/rtl"
export TMPDIR=${TMPDIR:-/tmp}

# Make the 32-stage copy of the top
sed -E 's/^(\s*parameter int STAGES = )16\b/\132/' rtl/dpe.sv > "$out/rtl/dpe.sv"
if ! grep -Eq '^\s*parameter int STAGES = 32\b' "$out/rtl/dpe.sv"; then
  echo "bench-stages32: no 'parameter int STAGES = 16' in rtl/dpe.sv to change" >&2
  exit 2
fi
echo "bench-stages32: $out/rtl/dpe.sv has STAGES = 32"

# Read the file lists and the runs from the design file
mapfile -t sources < <(python3 -c '
import json
d = json.load(open("design.json"))
for f in d["files"]:
    print("'"$out"'/rtl/dpe.sv" if f == "rtl/dpe.sv" else f)
for f in d["bench"]["files"]:
    print(f)
')
mapfile -t runs < <(python3 -c '
import json
for p in json.load(open("design.json"))["bench"]["plusargs"]:
    print(p)
')
if [ ${#sources[@]} -eq 0 ] || [ ${#runs[@]} -eq 0 ]; then
  echo "bench-stages32: no sources or no runs in design.json" >&2
  exit 2
fi

# Build the bench
echo "bench-stages32: building with Verilator on $jobs jobs"
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= -j "$jobs" \
    --Mdir "$out/obj" --prefix Vbench --top-module dpe_tb -o bench --x-initial unique --x-assign unique \
    -Itb/models -Itb -Irtl "${sources[@]}" > "$out/build.log" 2>&1; then
  tail -30 "$out/build.log"
  echo "bench-stages32: build failed, log in $out/build.log" >&2
  exit 2
fi

# Run every bench run with +stages=32
failed=0
total=0
for run in "${runs[@]}"; do
  name=$(echo "$run" | tr -d '+' | tr ' =' ',_')
  log="$out/run.$name.log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$out/obj/bench" +verilator+seed+1 $run +stages=32 +period_ns=0.943 > "$log" 2>&1
  code=$?
  seconds=$(python3 -c "import sys; print(round(float(sys.argv[1]) - float(sys.argv[2]), 2))" "$(date +%s.%N)" "$start")
  total=$(python3 -c "import sys; print(round(float(sys.argv[1]) + float(sys.argv[2]), 2))" "$total" "$seconds")
  last=$(grep -v -e '^- ' -e '^\s*$' "$log" | tail -1)
  if [ $code -eq 0 ] && [ "$last" = "BENCH PASS" ]; then
    printf 'PASS  %-32s %6.2f s\n' "$run" "$seconds"
  else
    failed=$((failed + 1))
    printf 'FAIL  %-32s %6.2f s  exit %d, last line: %s\n' "$run" "$seconds" "$code" "$last"
    grep -m 3 '^ERROR' "$log" | sed 's/^/      /'
  fi
done

printf 'bench-stages32: %d of %d runs failed, %.1f s of runs, logs in %s\n' "$failed" "${#runs[@]}" "$total" "$out"
[ $failed -eq 0 ]
