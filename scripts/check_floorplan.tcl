# ------------------------------------------------------------------
# check_floorplan.tcl : placed layout against floorplan and scan targets
# ------------------------------------------------------------------
# Reads CHECK_INPUT (an .odb, or a .def with the platform's LEFs),
# default FLOW_BUILD/5_place.odb, and exits with 1 on any miss.

source $::env(PROJECT_ROOT)/flow/settings.tcl
set build $::env(FLOW_BUILD)
set input [expr {[info exists ::env(CHECK_INPUT)] ? $::env(CHECK_INPUT) : "$build/5_place.odb"}]
source $build/outline.tcl

# The die is held to the committed box, whatever box the build wrote
lassign $floorplan_box outline_width outline_height

if {[file extension $input] eq ".def"} {
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach flavour $vt_flavours {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  foreach macro $macro_masters {
    read_lef $platform_dir/lef/$macro.lef
  }
  read_def $input
} else {
  read_db $input
}
puts "CHECK reading $input"

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set failures 0

proc verdict {name ok detail} {
  global failures
  if {$ok} {
    puts "CHECK pass  $name: $detail"
  } else {
    puts "CHECK FAIL  $name: $detail"
    incr failures
  }
}

proc um {value} {
  global dbu
  return [expr {round($value * $dbu)}]
}

proc overlaps {box x0 y0 x1 y1} {
  expr {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1}
}

set width   [um $outline_width]
set height  [um $outline_height]
set half_w  [expr {$width / 2}]
set half_h  [expr {$height / 2}]
set notch   [list $half_w $half_h $width $height]
set margin  [um $core_margin]

# ------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------

set points [[$block getDieAreaPolygon] getPoints]
set corners {}
for {set i 0} {$i < [$points size]} {incr i} {
  set point [$points get $i]
  lappend corners [list [$point getX] [$point getY]]
}
if {[lindex $corners 0] eq [lindex $corners end]} {
  set corners [lrange $corners 0 end-1]
}
set wanted [list [list 0 0] [list 0 $height] [list $half_w $height] [list $half_w $half_h] \
                 [list $width $half_h] [list $width 0]]
verdict outline [expr {[lsort $corners] eq [lsort $wanted]}] \
  "die corners $corners, expected the L of [format {%.3f x %.3f} $outline_width $outline_height] um less its north-east quarter"
set ratio [expr {double($width) / $height}]
verdict aspect [expr {abs($ratio - $floorplan_aspect) <= 0.01 * $floorplan_aspect}] \
  [format "bounding box %.2f x %.2f um, ratio %.3f (target %.2f within 1%%)" $outline_width $outline_height $ratio $floorplan_aspect]

# ------------------------------------------------------------------
# Utilization
# ------------------------------------------------------------------
# The box is sized from the synthesized netlist with scan flops. The
# placed figure adds taps and repair buffers, leaves out fill and decap
# cells, and is held to a cap.

set l_area [expr {0.75 * $outline_width * $outline_height}]
set sized  [expr {100.0 * ($outline_cell_area + $outline_scan_area + $outline_macro_area) / $l_area}]
verdict sizing [expr {abs($sized - 100 * $floorplan_utilization) <= 2.0}] \
  [format "netlist, scan and macros fill %.1f%% of the L (target %.0f%% within 2 points)" $sized [expr {100 * $floorplan_utilization}]]

set placed_area 0.0
set slvt 0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(FILLER|DECAP)} [$master getName]]} {
    continue
  }
  set placed_area [expr {$placed_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {![$master isBlock]} {
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
}
set placed [expr {100.0 * $placed_area / $l_area}]
verdict utilization [expr {$placed <= 60.0}] \
  [format "cells, taps and macros fill %.1f%% of the L after placement (at most 60%%)" $placed]
set share [expr {$cells ? 100.0 * $slvt / $cells : 0.0}]
verdict slvt [expr {$share <= 35.0}] [format "%d of %d cells are SLVT, %.1f%% (at most 35%%)" $slvt $cells $share]

# ------------------------------------------------------------------
# Notch
# ------------------------------------------------------------------

set inside {}
foreach inst [$block getInsts] {
  if {[overlaps [$inst getBBox] {*}$notch]} {
    lappend inside [$inst getName]
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[overlaps $box {*}$notch]} {
        lappend inside "[$net getName] supply shape"
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[overlaps $box {*}$notch]} {
        lappend inside "[$bterm getName] pin"
      }
    }
  }
}
verdict notch [expr {[llength $inside] == 0}] \
  "[llength $inside] cells, wires or pins in the notch [lrange $inside 0 4]"

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------
# Every bank stands upright (R0 or MY). Each pair, west to east, is MY
# then R0, so that both pin edges face the channel between them.

proc bank_list {master} {
  global block
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [list [[$inst getBBox] xMin] $inst]
    }
  }
  set sorted {}
  foreach entry [lsort -integer -index 0 $found] {
    lappend sorted [lindex $entry 1]
  }
  return $sorted
}

set channel_banks [bank_list fakeram_256x64]
set factor_banks  [bank_list fakeram_256x128]
verdict macro_count [expr {[llength $channel_banks] == 4 && [llength $factor_banks] == 4}] \
  "[llength $channel_banks] channel banks, [llength $factor_banks] factor banks"

set problems {}
foreach banks [list $channel_banks $factor_banks] {
  set index 0
  foreach inst $banks {
    set box [$inst getBBox]
    set orient [$inst getOrient]
    set expected [expr {$index % 2 ? "R0" : "MY"}]
    if {$orient ne $expected} {
      lappend problems "[$inst getName] is $orient, not $expected"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER PLACED}} {
      lappend problems "[$inst getName] is [$inst getPlacementStatus]"
    }
    if {[$box xMin] < 0 || [$box yMin] < 0 || [$box xMax] > $width || [$box yMax] > $height \
        || [overlaps $box {*}$notch]} {
      lappend problems "[$inst getName] leaves the L"
    }
    if {$index % 2 == 1} {
      set partner [lindex $banks [expr {$index - 1}]]
      set gap [expr {[$box xMin] - [[$partner getBBox] xMax]}]
      if {$gap < [um $macro_channel] - 100 || $gap > [um $macro_channel] + 100} {
        lappend problems "channel of [$partner getName] and [$inst getName] is [expr {$gap / double($dbu)}] um"
      }
    }
    foreach other [concat $channel_banks $factor_banks] {
      if {$other ne $inst && [overlaps [$other getBBox] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
        lappend problems "[$inst getName] overlaps [$other getName]"
      }
    }
    incr index
  }
}
foreach inst $channel_banks {
  set box [$inst getBBox]
  if {[$box xMin] < $half_w || [$box yMin] > $margin + [um 0.5]} {
    lappend problems "channel bank [$inst getName] is not on the south edge of the east half"
  }
}
foreach inst $factor_banks {
  set box [$inst getBBox]
  if {[$box xMax] > $half_w || [$box yMax] < $height - $margin - [um 0.5]} {
    lappend problems "factor bank [$inst getName] is not on the north edge of the west arm"
  }
}
verdict macros [expr {[llength $problems] == 0}] \
  "[llength $problems] problems [lrange $problems 0 3]"

# ------------------------------------------------------------------
# Keep-outs
# ------------------------------------------------------------------

set crowding {}
set halo [um [expr {$macro_halo - 0.01}]]
foreach macro [concat $channel_banks $factor_banks] {
  set box [$macro getBBox]
  set x0 [expr {[$box xMin] - $halo}]
  set y0 [expr {[$box yMin] - $halo}]
  set x1 [expr {[$box xMax] + $halo}]
  set y1 [expr {[$box yMax] + $halo}]
  foreach inst [$block getInsts] {
    if {$inst ne $macro && ![[$inst getMaster] isBlock] && [overlaps [$inst getBBox] $x0 $y0 $x1 $y1]} {
      lappend crowding [$inst getName]
    }
  }
}
verdict halos [expr {[llength $crowding] == 0}] \
  "[llength $crowding] cells within $macro_halo um of a macro [lrange $crowding 0 3]"

# Soft blockages: one in each pin channel, between a pair's facing
# edges, and one behind each factor bank's back edge over its height
set soft {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend soft [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set channels 0
foreach banks [list $channel_banks $factor_banks] {
  foreach {west east} $banks {
    set left  [$west getBBox]
    set right [$east getBBox]
    foreach box $soft {
      if {$box eq [list [$left xMax] [$left yMin] [$right xMin] [$right yMax]]} {
        incr channels
        break
      }
    }
  }
}
verdict channels [expr {$channels == 4}] "$channels of 4 pin channels under a soft blockage"

# A bank whose back edge lies on the die's edge has no room behind it,
# and the last bank of a row faces the notch or the east edge
set backs 0
set open_backs {}
foreach banks [list $channel_banks $factor_banks] {
  set index 0
  foreach inst $banks {
    set bank [$inst getBBox]
    set edge_x [expr {$index % 2 == 0 ? [$bank xMin] : [$bank xMax]}]
    set covered [expr {$edge_x <= [um 1] || $inst eq [lindex $banks end]}]
    foreach box $soft {
      lassign $box x0 y0 x1 y1
      if {$y0 != [$bank yMin] || $y1 != [$bank yMax]} {
        continue
      }
      if {($index % 2 == 0 && $x1 == [$bank xMin]) || ($index % 2 == 1 && $x0 == [$bank xMax])} {
        set covered 1
        break
      }
    }
    if {$covered} {
      incr backs
    } else {
      lappend open_backs [$inst getName]
    }
    incr index
  }
}
verdict bank_backs [expr {$backs == 8}] "$backs of 8 banks with a soft blockage behind their back edge $open_backs"

# ------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------

proc pin_box {bterm} {
  set bpin [lindex [$bterm getBPins] 0]
  return [lindex [$bpin getBoxes] 0]
}

set misplaced {}
set sym_out_west $width
foreach bterm [$block getBTerms] {
  if {[string match sym_out_* [$bterm getName]] && [llength [$bterm getBPins]]} {
    set sym_out_west [expr {min($sym_out_west, [[pin_box $bterm] xMin])}]
  }
}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {$name in {VDD VSS}} {
    continue
  }
  if {[llength [$bterm getBPins]] == 0} {
    lappend misplaced "$name has no pin"
    continue
  }
  set box   [pin_box $bterm]
  set layer [[$box getTechLayer] getName]
  set west        [expr {[$box xMin] == 0}]
  set south       [expr {[$box yMin] == 0}]
  set notch_south [expr {[$box yMax] == $half_h && [$box xMin] >= $half_w}]
  set notch_west  [expr {[$box xMax] == $half_w && [$box yMin] >= $half_h}]
  switch -glob $name {
    chan_*    { set ok [expr {$notch_south || $notch_west}] }
    sym_in_*  { set ok $west }
    reg_*     { set ok $west }
    core_*    { set ok $west }
    cfg_*     { set ok $west }
    sym_out_* { set ok [expr {$south && [$box xMax] <= $half_w}] }
    scan_*    { set ok [expr {$south && [$box xMax] <= $sym_out_west}] }
    default   { set ok 0 }
  }
  if {!$ok} {
    lappend misplaced "$name at [$box xMin] [$box yMin] on $layer"
  } elseif {$layer ni [list $pin_layer_horizontal $pin_layer_vertical]} {
    lappend misplaced "$name on $layer"
  }
}
verdict pins [expr {[llength $misplaced] == 0}] \
  "[llength $misplaced] ports off their edge or layer [lrange $misplaced 0 3]"

# ------------------------------------------------------------------
# Layers
# ------------------------------------------------------------------
# Signals route on M2 to M7 and the grid stops at M7, with its straps
# there as the block's supply pins.

set tech [ord::get_db_tech]
set top_level [[$tech findLayer M7] getRoutingLevel]
verdict route_layers [expr {$min_routing_layer eq "M2" && $max_routing_layer eq "M7"}] \
  "flow routes signals on $min_routing_layer to $max_routing_layer"

set high {}
set wires_in_notch {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_level} {
        lappend high "[$net getName] on [$layer getName]"
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {[$layer getRoutingLevel] > $top_level} {
        lappend high "[$bterm getName] pin on [$layer getName]"
      }
    }
  }
}
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL" || $wire eq ""} {
    continue
  }
  # A straight wire that enters the notch has a vertex in it, because
  # the notch reaches the outline on two sides. A segment is two points
  # in a row with no via between them, and lies on the decoder's layer.
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set last {}
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      lassign [$decoder getPoint] x y
      if {$x > $half_w && $y > $half_h} {
        lappend wires_in_notch [$net getName]
      }
      set layer [$decoder getLayer]
      if {$last ne "" && $last ne [list $x $y] && \
          ([$layer getRoutingLevel] > $top_level || [$layer getRoutingLevel] < 2)} {
        lappend high "[$net getName] on [$layer getName]"
      }
      set last [list $x $y]
    } elseif {$opcode != $odb::dbWireDecoder_RECT} {
      set last {}
    }
  }
}
verdict notch_wires [expr {[llength $wires_in_notch] == 0}] \
  "[llength [lsort -unique $wires_in_notch]] signal nets route through the notch"
verdict layers [expr {[llength $high] == 0}] "[llength $high] shapes outside their layers [lrange $high 0 3]"

set supply_pins {}
foreach net {VDD VSS} {
  set bterm [$block findBTerm $net]
  set layers {}
  if {$bterm ne "NULL" && $bterm ne ""} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend layers [[$box getTechLayer] getName]
      }
    }
  }
  lappend supply_pins "$net [lsort -unique $layers]"
}
verdict supply_pins [expr {$supply_pins eq {{VDD M7} {VSS M7}}}] "supply pins on $supply_pins"

# ------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------
# Each chain is traced from scan_in[i] through SI and QN (or a lockup
# latch's D and Q) to scan_out[i].

# The scan inputs that a net reaches, through repair buffers
proc scan_loads {net} {
  set found {}
  set nets [list $net]
  for {set index 0} {$index < [llength $nets] && $index < 1000} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {($pin eq "SI" && [string match SDFH* $master]) || ($pin eq "D" && [string match DLL* $master])} {
        lappend found $iterm
      } elseif {[regexp {^(BUF|HB)} $master]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return [list $found $nets]
}

# The clock port that reaches a register, traced back through the clock
# tree's buffers, delay cells and clock gates. A built tree is deeper
# than 12 levels where delay buffers balance the gated branches.
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL" || $input eq ""} {
      set input [$driver findITerm A]
    }
    set net [$input getNet]
  }
  return ""
}

proc driving_flop {net} {
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[regexp {^(SDFH|DFF)} $master]} {
      return $driver
    }
    if {![regexp {^(BUF|INV|HB)} $master]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}

set chain_problems {}
set lengths {}
set seen 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set start [$block findBTerm "scan_in\[$chain\]"]
  set end   [$block findBTerm "scan_out\[$chain\]"]
  set net [$start getNet]
  set length 0
  set last ""
  set domain ""
  for {set step 0} {$step < 100000} {incr step} {
    lassign [scan_loads $net] loads reached
    if {[$end getNet] in $reached} {
      break
    }
    if {[llength $loads] != 1} {
      lappend chain_problems "chain $chain reaches [llength $loads] scan inputs from [$net getName]"
      break
    }
    set next [lindex $loads 0]
    set inst [$next getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      set flop_domain [clock_port $inst]
      if {$domain ne "" && $flop_domain ne $domain && ![string match DLL* [[$last getMaster] getName]]} {
        lappend chain_problems "chain $chain passes from $domain to $flop_domain without a lockup latch"
      }
      set domain $flop_domain
      incr length
      set net [[$inst findITerm QN] getNet]
    } else {
      set net [[$inst findITerm Q] getNet]
    }
    set last $inst
  }
  lappend lengths $length
  incr seen $length
  if {$last ne "" && [string match SDFH* [[$last getMaster] getName]]} {
    set source [driving_flop [[$last findITerm D] getNet]]
    if {$source ne "" && [clock_port $source] ne [clock_port $last]} {
      lappend chain_problems "chain $chain ends on the synchronizer stage [$last getName]"
    }
  }
}
if {$scan_flops == 0} {
  lappend chain_problems "no scan flops"
}
if {$seen != $scan_flops} {
  lappend chain_problems "chains hold $seen of $scan_flops scan flops"
}
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
if {$longest == 0 || ($longest - $shortest) > 0.10 * $longest} {
  lappend chain_problems "lengths $lengths differ by more than 10%"
}
verdict chains [expr {[llength $chain_problems] == 0}] \
  "$scan_chains chains of $lengths flops [lrange $chain_problems 0 3]"

# ------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------

if {$failures > 0} {
  puts "CHECK floorplan: $failures checks failed"
  exit 1
}
puts "CHECK floorplan: all checks passed"
