#!/usr/bin/env bash
# ------------------------------------------------------------------
# scan_flush.sh : pattern shift through every chain of the netlist
# ------------------------------------------------------------------
# Usage: scan_flush.sh [NETLIST.v [SCAN_CHAINS.txt]]
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
work=$root/build/checks/scan_flush
platform=${FLOW_HOME:-}/platforms/asap7
netlist=$(readlink -f "${1:-$root/build/flow/8_final.v}")
chains=$(readlink -f "${2:-$root/build/flow/scan_chains.txt}")

fail() {
  echo "FAIL scan_flush: $*"
  exit 1
}

[ -f "$netlist" ] || fail "no netlist ${1:-build/flow/8_final.v}"
[ -f "$chains" ] || fail "no chain report ${2:-build/flow/scan_chains.txt}"
[ -d "$platform" ] || fail "no ASAP7 platform under FLOW_HOME"
for tool in openroad iverilog vvp; do
  command -v $tool >/dev/null || fail "$tool not found"
done
rm -rf "$work"
mkdir -p "$work"

# ------------------------------------------------------------------
# Chain report
# ------------------------------------------------------------------
# The flow lists each chain as "chain N length L latches K" followed by
# its flops in shift order, one to a line, and each lockup latch as
# "chain N lockup NAME FROM TO". Anything else is an error.
: > "$work/report.txt"
awk -v out="$work/report.txt" '
  /^chain [0-9]+ length [0-9]+ latches [0-9]+$/ { print > out; next }
  /^chain [0-9]+ lockup [^ ]+ [^ ]+ [^ ]+$/     { next }
  /^  [^ ]+$/                                    { print > out; next }
  /^$/                                           { next }
  { printf "line %d: %s\n", NR, $0; bad = 1 }
  END { exit bad }
' "$chains" > "$work/report_errors.txt" || {
  head -5 "$work/report_errors.txt"
  fail "unparsed lines in $(basename "$chains")"
}
listed=$(grep -c "^chain" "$work/report.txt")
[ "$listed" -eq 8 ] || fail "$(basename "$chains") lists $listed chains, not 8"

# ------------------------------------------------------------------
# Netlist trace
# ------------------------------------------------------------------
# Each chain is followed from scan_in[N] through buffers, inverters,
# scan flops (SI to QN) and lockup latches (D to Q) to a scan output.
# Functional fan-out of a flop ends at ordinary logic, so exactly one
# scan input pin, latch or scan port must be reachable from each step.
cat > "$work/trace.tcl" <<'EOF'
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram_256x128.lef
read_verilog $::env(NETLIST)
link_design cholesky_precoder
set block [ord::get_db_block]

proc kind {inst} {
  set master [[$inst getMaster] getName]
  switch -regexp -- $master {
    {^SDF[HL]x}       { return flop }
    {^D[HL]Lx}        { return latch }
    {^(BUF|HB)}       { return buffer }
    {^(INV|CKINV)}    { return inverter }
  }
  return other
}

# Scan elements and scan outputs reached from a net, with the
# inversion of the buffers and inverters on the way
proc reach {net} {
  set found {}
  set queue [list [list $net 0]]
  set seen [dict create]
  while {[llength $queue] > 0} {
    set queue [lassign $queue item]
    lassign $item net inversion
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[string match {scan_out\[*} [$bterm getName]]} {
        lappend found [list port [$bterm getName] $inversion]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin  [[$iterm getMTerm] getName]
      switch -- [kind $inst] {
        flop     { if {$pin eq "SI"} { lappend found [list flop $inst $inversion] } }
        latch    { if {$pin eq "D"} { lappend found [list latch $inst $inversion] } }
        buffer   { lappend queue [list [[$inst findITerm Y] getNet] $inversion] }
        inverter { lappend queue [list [[$inst findITerm Y] getNet] [expr {1 - $inversion}]] }
      }
    }
  }
  return $found
}

# A chain longer than the design has instances loops; the count is
# taken once, since listing every instance at each step took the trace
# over 45 minutes at 122,000 instances
set instance_count [llength [$block getInsts]]
set trace [open $::env(TRACE) w]
for {set chain 0} {$chain < 8} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    puts "TRACE chain $chain has no scan input"
    exit 1
  }
  set net [$port getNet]
  set parity 0
  set latches 0
  set flops {}
  while 1 {
    set found [reach $net]
    if {[llength $found] != 1} {
      set after [expr {[llength $flops] ? [[lindex $flops end] getName] : "scan_in\[$chain\]"}]
      puts "TRACE chain $chain reaches [llength $found] scan elements after $after"
      exit 1
    }
    lassign [lindex $found 0] what element inversion
    set parity [expr {$parity ^ $inversion}]
    if {$what eq "port"} {
      break
    }
    if {[llength $flops] + $latches > $instance_count} {
      puts "TRACE chain $chain loops"
      exit 1
    }
    if {$what eq "flop"} {
      lappend flops $element
      set parity [expr {$parity ^ 1}]
      set net [[$element findITerm QN] getNet]
    } else {
      incr latches
      set net [[$element findITerm Q] getNet]
    }
    if {$net eq "NULL"} {
      puts "TRACE chain $chain ends unconnected at [$element getName]"
      exit 1
    }
  }
  if {$element ne "scan_out\[$chain\]"} {
    puts "TRACE scan_in\[$chain\] reaches $element"
    exit 1
  }
  puts $trace "chain $chain length [llength $flops] latches $latches"
  foreach flop $flops {
    puts $trace "  [$flop getName]"
  }
  puts "TRACE chain $chain length [llength $flops] latches $latches parity $parity"
}
close $trace
EOF

PLATFORM_DIR=$platform NETLIST=$netlist TRACE=$work/trace.txt \
  openroad -no_init -no_splash -exit "$work/trace.tcl" > "$work/trace.log" 2>&1
status=$?
grep "^TRACE" "$work/trace.log"
[ $status -eq 0 ] || fail "netlist trace failed (build/checks/scan_flush/trace.log)"
[ "$(grep -c '^TRACE chain .* parity' "$work/trace.log")" -eq 8 ] || fail "netlist trace incomplete"

if ! diff "$work/report.txt" "$work/trace.txt" > "$work/trace.diff"; then
  head -10 "$work/trace.diff"
  fail "netlist chains differ from $(basename "$chains")"
fi

# ------------------------------------------------------------------
# Cell models
# ------------------------------------------------------------------
# The kit's models are RVT only. Each flavour gets a renamed copy,
# and flop and latch outputs get 20 ps, so that a zero-delay clock
# gate or clock buffer can't race the data it clocks.
for flavour in R L SL; do
  for model in "$platform"/verilog/stdcell/asap7sc7p5t_*_RVT_*.v "$platform/verilog/stdcell/empty.v"; do
    sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" \
        -e 's/^\(\s*\)buf (\(QN\?\),/\1buf #0.02 (\2,/' \
        "$model"
  done > "$work/cells_$flavour.v"
done

# ------------------------------------------------------------------
# Shift
# ------------------------------------------------------------------
# Icarus notes once per cell that it ignores the models' ifnone
# paths. Those notes are left out of the excerpt shown on a failure.
if ! iverilog -g2012 -s scan_flush_tb -o "$work/scan_flush.vvp" \
    "$root/tb/scan_flush_tb.v" "$netlist" "$root"/tb/models/fakeram_*.v "$work"/cells_*.v \
    > "$work/build.log" 2>&1; then
  grep -v "sorry: ifnone" "$work/build.log" | head -20
  fail "build of $(basename "$netlist") failed (build/checks/scan_flush/build.log)"
fi

arguments=$(sed -n 's/^TRACE chain \([0-9]\) length \([0-9]*\) latches [0-9]* parity \([01]\)$/+length\1=\2 +parity\1=\3/p' \
  "$work/trace.log")
vvp -n "$work/scan_flush.vvp" $arguments > "$work/sim.log" 2>&1
status=$?
grep -E "^(chain|FAIL)" "$work/sim.log"

summary=$(sed -n 's/^SUMMARY \([0-9]*\) of \([0-9]*\) bits wrong$/\1 \2/p' "$work/sim.log")
[ $status -eq 0 ] || fail "simulation exited with $status"
[ -n "$summary" ] || fail "simulation ended without a summary"
read -r wrong compared <<< "$summary"
flops=$(grep -c "^  " "$work/trace.txt")
if [ "$wrong" -ne 0 ] || grep -q "^FAIL" "$work/sim.log"; then
  fail "$wrong of $compared shifted bits wrong in 8 chains of $flops flops"
fi

echo "PASS scan_flush: 0 of $compared shifted bits wrong in 8 chains of $flops flops"
