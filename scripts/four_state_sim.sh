#!/usr/bin/env bash
# ------------------------------------------------------------------
# four_state_sim.sh : control outputs known after reset, Icarus
# ------------------------------------------------------------------
# Usage: four_state_sim.sh [-r RTL_DIR | NETLIST.v]
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
work=$root/build/checks/four_state
stdcell=${FLOW_HOME:-}/platforms/asap7/verilog/stdcell

fail() {
  echo "FAIL four_state: $*"
  exit 1
}

rtl_dir=$root/rtl
netlist=""
case "${1:-}" in
  -r)
    [ $# -eq 2 ] || fail "usage: four_state_sim.sh [-r RTL_DIR | NETLIST.v]"
    rtl_dir=$(cd "$2" 2>/dev/null && pwd) || fail "no RTL directory $2"
    ;;
  "")
    ;;
  *)
    [ $# -eq 1 ] || fail "usage: four_state_sim.sh [-r RTL_DIR | NETLIST.v]"
    netlist=$(readlink -f "$1")
    [ -f "$netlist" ] || fail "no netlist $1"
    ;;
esac

command -v iverilog >/dev/null || fail "iverilog not found"
rm -rf "$work"
mkdir -p "$work"

# ------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------
sources=("$root/tb/four_state_tb.v")

if [ -z "$netlist" ]; then
  compgen -G "$rtl_dir/*.v" >/dev/null || fail "no Verilog in $rtl_dir"
  sources+=("$rtl_dir"/*.v "$root"/tb/models/*.v)
  view="RTL in ${rtl_dir#$root/}"
else
  [ -d "$stdcell" ] || fail "no ASAP7 cell models under FLOW_HOME"

  # The kit's models are RVT only. Each flavour gets a renamed copy,
  # and flop and latch outputs get 20 ps, so that a zero-delay clock
  # gate or clock buffer can't race the data it clocks.
  for flavour in R L SL; do
    for model in "$stdcell"/asap7sc7p5t_*_RVT_*.v "$stdcell/empty.v"; do
      sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" \
          -e 's/^\(\s*\)buf (\(QN\?\),/\1buf #0.02 (\2,/' \
          "$model"
    done > "$work/cells_$flavour.v"
  done
  sources+=("$netlist" "$root"/tb/models/fakeram_*.v "$work"/cells_*.v)
  view="netlist $(basename "$netlist")"
fi

# ------------------------------------------------------------------
# Build and run
# ------------------------------------------------------------------
# Icarus notes once per cell that it ignores the models' ifnone
# paths. Those notes are left out of the excerpt shown on a failure.
if ! iverilog -g2012 -s four_state_tb -o "$work/four_state.vvp" "${sources[@]}" \
    > "$work/build.log" 2>&1; then
  grep -v "sorry: ifnone" "$work/build.log" | head -20
  fail "build of the $view failed (build/checks/four_state/build.log)"
fi

vvp -n "$work/four_state.vvp" > "$work/sim.log" 2>&1
status=$?
grep "^FAIL four_state" "$work/sim.log"

summary=$(sed -n 's/^SUMMARY \([0-9]*\) of \([0-9]*\) samples.*/\1 \2/p' "$work/sim.log")
[ $status -eq 0 ] || fail "simulation exited with $status on the $view"
[ -n "$summary" ] || fail "simulation ended without a summary on the $view"
read -r unknown samples <<< "$summary"
[ "$samples" -gt 0 ] || fail "no samples taken on the $view"
if [ "$unknown" -ne 0 ] || grep -q "^FAIL" "$work/sim.log"; then
  fail "$unknown of $samples samples unknown or wrong on the $view"
fi

echo "PASS four_state: 0 of $samples samples unknown on the $view"
