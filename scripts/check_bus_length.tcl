# ------------------------------------------------------------------
# check_bus_length.tcl : routed bank read buses against Manhattan distance
# ------------------------------------------------------------------
# Usage: [ODB=routed.odb] [BUS_LIMIT=1.3] [BANKS=8] [BUS_BITS=1]
#        openroad -exit check_bus_length.tcl
#
# Every read-data bit is judged on its own. Its farthest final load is
# the load pin, behind any repeaters, at the largest Manhattan distance
# from the macro pin. The routed path to it (along the wires of each
# net, from the driving pin to the next repeater's input and on from
# that repeater's output) must stay within BUS_LIMIT times that
# distance. A bus fails when its worst bit does. The mean ratio and the
# total routed length of each bus (all branches) are reported for
# information only. Bits without a load are counted as unused and
# skipped. A load that the routed wires do not reach fails the check.
# With BUS_BITS=1 every loaded bit is also listed (lines starting BIT):
# its ratio, routed path and Manhattan distance in um, and the farthest
# load with its position; the verdict is the same.

proc fail {message} {
  puts "FAIL bus_length: $message"
  exit 1
}

set root   [file normalize [file join [file dirname [info script]] ..]]
set odb    [expr {[info exists ::env(ODB)] ? $::env(ODB) : "$root/build/flow/8_final.odb"}]
set limit  [expr {[info exists ::env(BUS_LIMIT)] ? $::env(BUS_LIMIT) : 1.3}]
set banks  [expr {[info exists ::env(BANKS)] ? $::env(BANKS) : 8}]
set bits_out [expr {[info exists ::env(BUS_BITS)] && $::env(BUS_BITS) eq "1"}]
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

# The routed wires of a net as a graph: nodes are the wire's points,
# keyed by position (a via joins two layers at one point), edges are the
# straight segments between consecutive points of a path. The router
# writes a branch as a path of its own that starts inside a segment of
# its trunk, so each segment is split at every node that lies on it.
# Edges are weighted by their length in database units. Sets ::nodes
# (key -> {x y}) and ::edges (key -> list of {key length}); returns the
# total length, or -1 without a wire.
set decoder [odb::dbWireDecoder]

proc net_graph {net} {
  global decoder nodes edges
  set nodes [dict create]
  set edges [dict create]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return -1
  }
  $decoder begin $wire
  set length 0
  set last {}
  set segments {}
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION \
                         $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
      set last {}
    } elseif {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      lassign [$decoder getPoint] x y
      dict set nodes "$x,$y" [list $x $y]
      if {$last ne "" && $last ne [list $x $y]} {
        lassign $last lx ly
        lappend segments [list $lx $ly $x $y]
        set length [expr {$length + abs($x - $lx) + abs($y - $ly)}]
      }
      set last [list $x $y]
    }
  }
  foreach segment $segments {
    lassign $segment x1 y1 x2 y2
    set xmin [expr {min($x1, $x2)}]
    set xmax [expr {max($x1, $x2)}]
    set ymin [expr {min($y1, $y2)}]
    set ymax [expr {max($y1, $y2)}]
    set on {}
    dict for {key point} $nodes {
      lassign $point x y
      if {$x >= $xmin && $x <= $xmax && $y >= $ymin && $y <= $ymax &&
          ($x1 == $x2 || $y1 == $y2)} {
        lappend on [list [expr {abs($x - $x1) + abs($y - $y1)}] $key]
      }
    }
    set previous ""
    foreach item [lsort -integer -index 0 $on] {
      lassign $item offset key
      if {$previous ne ""} {
        lassign $previous previous_offset previous_key
        set step [expr {$offset - $previous_offset}]
        dict lappend edges $key [list $previous_key $step]
        dict lappend edges $previous_key [list $key $step]
      }
      set previous $item
    }
  }
  return $length
}

# The node nearest to a point, and its distance
proc nearest_node {x y} {
  global nodes
  set best ""
  set best_distance -1
  dict for {key point} $nodes {
    lassign $point nx ny
    set distance [expr {abs($nx - $x) + abs($ny - $y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best $key
      set best_distance $distance
    }
  }
  return [list $best $best_distance]
}

# Shortest routed distance from one node to every node of the graph
proc path_lengths {source} {
  global edges
  set done [dict create]
  set open [dict create $source 0]
  while {[dict size $open] > 0} {
    set key ""
    set best -1
    dict for {candidate distance} $open {
      if {$best < 0 || $distance < $best} {
        set key $candidate
        set best $distance
      }
    }
    dict unset open $key
    dict set done $key $best
    if {![dict exists $edges $key]} {
      continue
    }
    foreach edge [dict get $edges $key] {
      lassign $edge next step
      if {[dict exists $done $next]} {
        continue
      }
      set distance [expr {$best + $step}]
      if {![dict exists $open $next] || $distance < [dict get $open $next]} {
        dict set open $next $distance
      }
    }
  }
  return $done
}

# Routed distance from a pin's position to another pin's position on
# the current graph. A pin joins the graph at its nearest node; a gap of
# more than one micron means the wires do not reach the pin.
proc pin_to_pin {from to lengths what} {
  global dbu
  lassign $to x y
  lassign [nearest_node $x $y] key gap
  if {$key eq "" || $gap > $dbu || ![dict exists $lengths $key]} {
    fail "$what: the routed wires do not reach the load at ($x, $y)"
  }
  return [dict get $lengths $key]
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
set bit_rows {}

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

    # Follow the net through repeaters to the final loads. The queue
    # holds nets with the routed distance already covered up to their
    # driving pin and the position of that pin.
    set x0 0
    set y0 0
    lassign [pin_point $driver] x0 y0
    set tree_length 0
    set farthest -1
    set farthest_path 0
    set farthest_load ""
    set farthest_at {}
    set queue [list [list $net 0 [list $x0 $y0]]]
    while {[llength $queue] > 0} {
      set queue [lassign $queue item]
      lassign $item net covered source
      set loads [llength [$net getBTerms]]
      foreach iterm [$net getITerms] {
        incr loads [$iterm isInputSignal]
      }
      if {$loads == 0} {
        continue
      }
      set length [net_graph $net]
      if {$length < 0} {
        fail "$bank $pin: net [$net getName] has no routed wire"
      }
      incr tree_length $length
      lassign $source sx sy
      lassign [nearest_node $sx $sy] start gap
      if {$start eq "" || $gap > $dbu} {
        fail "$bank $pin: the routed wires of [$net getName] do not reach its driver"
      }
      set lengths [path_lengths $start]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set point [pin_point $iterm]
        set path [expr {$covered + [pin_to_pin $source $point $lengths "$bank $pin [$net getName]"]}]
        set output [repeater_output [$iterm getInst]]
        if {$output ne ""} {
          if {[$output getNet] ne "NULL"} {
            lappend queue [list [$output getNet] $path [pin_point $output]]
          }
          continue
        }
        lassign $point x y
        set distance [expr {abs($x - $x0) + abs($y - $y0)}]
        if {$distance > $farthest} {
          set farthest $distance
          set farthest_path $path
          set farthest_load "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
          set farthest_at [list $x $y]
        }
      }
      foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set path [expr {$covered + [pin_to_pin $source [list $x $y] $lengths "$bank $pin [$net getName]"]}]
        set distance [expr {abs($x - $x0) + abs($y - $y0)}]
        if {$distance > $farthest} {
          set farthest $distance
          set farthest_path $path
          set farthest_load "port [$bterm getName]"
          set farthest_at [list $x $y]
        }
      }
    }

    if {$farthest < 0} {
      lappend unused $bit
      continue
    }
    set ratio [expr {$farthest_path / double(max($farthest, 1))}]
    lappend ratios $ratio
    if {$bits_out} {
      lassign $farthest_at lx ly
      lappend bit_rows [format "BIT %s rd_out\[%d\] ratio %.3f path %.1f um distance %.1f um pin %.3f %.3f load %s at %.3f %.3f" \
        $bank $bit $ratio [expr {$farthest_path / double($dbu)}] [expr {$farthest / double($dbu)}] \
        [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] \
        $farthest_load [expr {$lx / double($dbu)}] [expr {$ly / double($dbu)}]]
    }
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

foreach line $bit_rows {
  puts $line
}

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
