# ------------------------------------------------------------------
# check_slvt.tcl : share of SLVT cells among placed instances
# ------------------------------------------------------------------
# Usage: [ODB=file.odb] [SLVT_LIMIT=percent] openroad -exit check_slvt.tcl

proc fail {message} {
  puts "FAIL slvt: $message"
  exit 1
}

set root  [file normalize [file join [file dirname [info script]] ..]]
set odb   [expr {[info exists ::env(ODB)] ? $::env(ODB) : "$root/build/flow/8_final.odb"}]
set limit [expr {[info exists ::env(SLVT_LIMIT)] ? $::env(SLVT_LIMIT) : 35.0}]

if {![string is double -strict $limit] || $limit < 0} {
  fail "limit '$limit' is not a percentage"
}
if {![file exists $odb]} {
  fail "no database $odb"
}
if {[catch {read_db $odb} message]} {
  fail "cannot read $odb: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "$odb holds no block"
}

# ------------------------------------------------------------------
# Count
# ------------------------------------------------------------------
# Only cells with a logic function are counted: plain core cells and
# tie cells. Fill, decap, tap, end-cap and antenna cells are left out,
# because they are placed after the choice of threshold is made and
# their number follows the free area, not the logic.

set counted {CORE CORE_TIEHIGH CORE_TIELOW}
set total 0
array set flavours {L 0 R 0 SL 0 other 0}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ni $counted} {
    continue
  }
  incr total
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
    incr flavours($flavour)
  } else {
    incr flavours(other)
  }
}

if {$total == 0} {
  fail "no standard-cell instances in $odb"
}

# ------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------

set share [expr {100.0 * $flavours(SL) / $total}]
puts [format "%-8s %8s %8s" flavour cells share]
foreach flavour {L R SL other} {
  puts [format "%-8s %8d %7.2f%%" $flavour $flavours($flavour) \
    [expr {100.0 * $flavours($flavour) / $total}]]
}

set figure [format "SLVT %d of %d cells, %.2f%% (limit %.2f%%) in %s" \
  $flavours(SL) $total $share $limit [file tail $odb]]
if {$share > $limit} {
  fail $figure
}
puts "PASS slvt: $figure"
