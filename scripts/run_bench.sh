#!/usr/bin/env bash
# ------------------------------------------------------------------
# run_bench.sh : builds the testbench and runs every bench run
# ------------------------------------------------------------------
# Arguments, one quoted plusarg set each, replace the runs of design.json.
set -uo pipefail
cd "$(dirname "$0")/.."

build=build/bench
mkdir -p "$build"

# Build
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
if ! verilator --binary --timing -Wno-fatal -j 4 -O2 --top-module cholesky_precoder_tb \
       -Mdir "$build/obj" -o bench \
       rtl/*.v tb/models/*.v tb/cholesky_precoder_tb.v > "$build/build.log" 2>&1; then
  grep -E "%Error" "$build/build.log" | head -20
  echo "build failed, see $build/build.log"
  exit 1
fi

# Runs
runs=()
if [ $# -gt 0 ]; then
  runs=("$@")
else
  while IFS= read -r line; do runs+=("$line"); done < <(
    python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))')
fi

failed=0
total_start=$(date +%s.%N)
printf "%-26s %-6s %8s  %s\n" "run" "result" "seconds" "note"
for plusargs in "${runs[@]}"; do
  name=$(echo "$plusargs" | sed -e 's/^+//' -e 's/ +/,/g')
  log="$build/${name//[=,]/_}.log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$build/obj/bench" $plusargs "+period_ns=$period" > "$log" 2>&1
  seconds=$(echo "$(date +%s.%N) - $start" | bc)

  # Verilator adds its own lines starting with "- " after $finish
  last=$(grep -v '^- ' "$log" | tail -n 1)
  if grep -q "BENCH FAIL" "$log" || [ "$last" != "BENCH PASS" ]; then
    result=FAIL
    failed=1
    note=$(grep -m 1 "BENCH FAIL" "$log" || echo "no BENCH PASS line")
  else
    result=pass
    note=$(grep -m 1 "^FIGURE" "$log" || true)
  fi
  printf "%-26s %-6s %8.2f  %s\n" "$name" "$result" "$seconds" "${note:0:160}"
done
printf "%-26s %-6s %8.2f\n" "total" "" "$(echo "$(date +%s.%N) - $total_start" | bc)"
exit $failed
