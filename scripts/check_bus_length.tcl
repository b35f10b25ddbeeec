# ------------------------------------------------------------------
# check_bus_length.tcl : routed bank read buses against Manhattan distance
# ------------------------------------------------------------------
# Usage: [ODB=routed.odb] [BUS_LIMIT=1.3] [BANKS=8] openroad -exit check_bus_length.tcl
#
# Every read-data bit is judged on its own: the routed length of its
# net and of the nets behind any repeaters must stay within BUS_LIMIT
# times the Manhattan distance from the macro pin to the farthest final
# load pin. A bus fails when its worst bit does. The mean is reported
# for information only. Bits without a load are counted as unused and
# skipped.

proc fail {message} {
  puts "FAIL bus_length: $message"
  exit 1
}

set root   [file normalize [file join [file dirname [info script]] ..]]
set odb    [expr {[info exists ::env(ODB)] ? $::env(ODB) : "$root/build/flow/8_final.odb"}]
set limit  [expr {[info exists ::env(BUS_LIMIT)] ? $::env(BUS_LIMIT) : 1.3}]
set banks  [expr {[info exists ::env(BANKS)] ? $::env(BANKS) : 8}]
set macros {fakeram_256x64 fakeram_256x128}

if {![string is double -strict $limit] || $limit <= 0} {
  fail "limit '$limit' is not a positive ratio"
}
if {![string is integer -strict $banks]} {
  fail "bank count '$banks' is not an integer"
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
set dbu [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------
# Procedures
# ------------------------------------------------------------------

# Centre-line length of a routed net in database units, from the wire
# decoder: a path or junction starts afresh, each point adds its step.
set decoder [odb::dbWireDecoder]

proc routed_length {net} {
  global decoder
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return -1
  }
  $decoder begin $wire
  set length 0
  set last {}
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION \
                         $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
      set last {}
    } elseif {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      lassign [$decoder getPoint] x y
      if {$last ne ""} {
        set length [expr {$length + abs($x - [lindex $last 0]) + abs($y - [lindex $last 1])}]
      }
      set last [list $x $y]
    }
  }
  return $length
}

# A repeater is a buffer or inverter with one signal input and one
# signal output.
proc repeater_output {inst} {
  set master [$inst getMaster]
  if {![regexp {^(BUF|HB|INV|CKINV)} [$master getName]]} {
    return ""
  }
  set inputs {}
  set outputs {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    switch -- [$mterm getIoType] {
      INPUT  { lappend inputs $mterm }
      OUTPUT { lappend outputs $mterm }
    }
  }
  if {[llength $inputs] != 1 || [llength $outputs] != 1} {
    return ""
  }
  return [$inst findITerm [[lindex $outputs 0] getName]]
}

proc pin_point {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    fail "no pin shape for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [list $x $y]
}

# ------------------------------------------------------------------
# Buses
# ------------------------------------------------------------------

set found 0
set failed {}
set worst_overall 0.0
set worst_place ""
set rows {}

foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni $macros} {
    continue
  }
  incr found
  set bank [$inst getName]
  set ratios {}
  set unused {}
  set bus_length 0
  set worst 0.0
  set worst_bit ""

  foreach driver [$inst getITerms] {
    set pin [[$driver getMTerm] getName]
    if {![regexp {^rd_out\[(\d+)\]$} $pin -> bit]} {
      continue
    }
    set net [$driver getNet]
    if {$net eq "NULL"} {
      lappend unused $bit
      continue
    }

    # Follow the net through repeaters to the final loads
    lassign [pin_point $driver] x0 y0
    set tree_length 0
    set farthest -1
    set queue [list $net]
    while {[llength $queue] > 0} {
      set queue [lassign $queue net]
      set loads [llength [$net getBTerms]]
      foreach iterm [$net getITerms] {
        incr loads [$iterm isInputSignal]
      }
      if {$loads == 0} {
        continue
      }
      set length [routed_length $net]
      if {$length < 0} {
        fail "$bank $pin: net [$net getName] has no routed wire"
      }
      incr tree_length $length
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set output [repeater_output [$iterm getInst]]
        if {$output ne ""} {
          if {[$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
          continue
        }
        lassign [pin_point $iterm] x y
        set distance [expr {abs($x - $x0) + abs($y - $y0)}]
        if {$distance > $farthest} {
          set farthest $distance
        }
      }
      foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set distance [expr {abs($x - $x0) + abs($y - $y0)}]
        if {$distance > $farthest} {
          set farthest $distance
        }
      }
    }

    if {$farthest < 0} {
      lappend unused $bit
      continue
    }
    set ratio [expr {$tree_length / double(max($farthest, 1))}]
    lappend ratios $ratio
    incr bus_length $tree_length
    if {$ratio > $worst} {
      set worst $ratio
      set worst_bit $bit
    }
  }

  set bits [llength $ratios]
  if {$bits == 0} {
    fail "$bank: no loaded read-data bit"
  }
  set mean [expr {[tcl::mathop::+ {*}$ratios] / $bits}]
  lappend rows [list $bank $master $bits [llength $unused] \
    [expr {$bus_length / double($dbu)}] $worst $worst_bit $mean]
  if {$worst > $limit} {
    lappend failed "$bank rd_out\[$worst_bit\]"
  }
  if {$worst > $worst_overall} {
    set worst_overall $worst
    set worst_place "$bank rd_out\[$worst_bit\]"
  }
}

if {$found != $banks} {
  fail "$found bank macros in [file tail $odb], expected $banks"
}

# ------------------------------------------------------------------
# Report
# ------------------------------------------------------------------

puts [format "%-32s %-16s %5s %6s %10s %7s %6s %7s" \
  bank macro bits unused routed_um worst bit mean]
foreach row [lsort -index 0 $rows] {
  lassign $row bank master bits unused routed worst bit mean
  puts [format "%-32s %-16s %5d %6d %10.1f %7.3f %6s %7.3f" \
    $bank $master $bits $unused $routed $worst $bit $mean]
}

set figure [format "worst ratio %.3f at %s (limit %.2f), %d buses in %s" \
  $worst_overall $worst_place $limit $found [file tail $odb]]
if {[llength $failed] > 0} {
  fail "[llength $failed] of $found buses over the limit, $figure"
}
puts "PASS bus_length: $figure"
