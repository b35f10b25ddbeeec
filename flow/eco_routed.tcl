# ------------------------------------------------------------------
# eco_routed.tcl : repair of the routed ECO (stage 9_1_eco)
# ------------------------------------------------------------------
# Runs eco.tcl with ECO_AT=routed, then, in the same session, splits the
# clock leaves whose register clock pins are still over the clock-pin
# slew limit, moves the bank read buses' repeaters and loads out from
# behind the banks (bus_loads.tcl), and writes 9_1_eco.odb and
# 9_1_eco.nets again.
#
# eco.tcl upsizes such a leaf's driver in place and moves it only when
# its loads lie more than 50 um from it. On eco-5 (runs/eco_5.rst) that
# left 14 of factor bank 0's write-data registers at up to 101.2 ps at
# TT (the limit is 60 ps) behind two BUFx16f drivers:
# clkbuf_4_7__f_factors.bank[0].wdata_clk stood 25 to 34 um west of its
# ten registers, and clkbuf_4_6__f_factors.bank[0].wdata_clk drove four
# registers 23 to 30 um west of it besides five near it. A larger or
# faster cell barely helps there; the leaf wire sets the slew.
#
# Each leaf driver (a buffer that drives registers only) whose register
# clock pins read over eco_leaf_slew at SS is split: a copy of it, on
# the same input net, takes the half of the registers that lies further
# along the longer side of their bounding box, and each of the two
# stands at the centre of its own half. The copy has the driver's cell
# and input, so both halves keep the leaf's arrival. A leaf with fewer
# than eco_leaf_split_min registers only moves to their centre. The
# slews are read on 8_final's extracted wires, loaded again here since
# eco.tcl's resizing drops the parasitics of the nets that it touches;
# the nets that eco.tcl created have none.

if {![info exists ::env(ECO_AT)] || $::env(ECO_AT) ne "routed"} {
  error "eco_routed.tcl runs with ECO_AT=routed"
}
source $::env(PROJECT_ROOT)/flow/eco.tcl

# Sign-off allows 60 ps at TT. The flow's SS reading was within 3 ps of
# sign-off's TT one on eco-5 (104.0 against 101.2 ps at wdata[37]).
set eco_leaf_slew      55.0
set eco_leaf_split_min 4

# Centre and extent of the instances of a list of iterms
proc eco_centre {iterms} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    set box [[$iterm getInst] getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  return [list [expr {([lindex $xs 0] + [lindex $xs end]) / 2}] \
               [expr {([lindex $ys 0] + [lindex $ys end]) / 2}] \
               [expr {[lindex $xs end] - [lindex $xs 0]}] \
               [expr {[lindex $ys end] - [lindex $ys 0]}]]
}

# Splits the leaf of a buffer over its register loads; returns the copy
proc eco_split_leaf {inst iterms} {
  global block
  lassign [eco_centre $iterms] cx cy width height
  set axis [expr {$width >= $height ? "x" : "y"}]
  set keyed {}
  foreach iterm $iterms {
    set box [[$iterm getInst] getBBox]
    lappend keyed [list [expr {$axis eq "x" ? [$box xMin] : [$box yMin]}] $iterm]
  }
  set keyed [lsort -integer -index 0 $keyed]
  set half [expr {[llength $keyed] / 2}]
  set near [lmap entry [lrange $keyed 0 [expr {$half - 1}]] {lindex $entry 1}]
  set far  [lmap entry [lrange $keyed $half end] {lindex $entry 1}]

  set input [$inst findITerm A]
  set output [$inst findITerm Y]
  set name "[$inst getName]_split"
  set copy [odb::dbInst_create $block [$inst getMaster] $name]
  set net [odb::dbNet_create $block "[[$output getNet] getName]_split"]
  if {$copy eq "NULL" || $net eq "NULL"} {
    error "ECO leaf: cannot split the leaf of [$inst getName]"
  }
  $net setSigType CLOCK
  [$copy findITerm A] connect [$input getNet]
  [$copy findITerm Y] connect $net
  foreach iterm $far {
    $iterm disconnect
    $iterm connect $net
  }
  lassign [eco_centre $near] x y
  $inst setLocation $x $y
  lassign [eco_centre $far] x y
  $copy setLocation $x $y
  $copy setPlacementStatus PLACED
  return $copy
}

# Leaf drivers with a register clock pin over the limit
read_spef $build/9_1_eco_before.spef
set leaf_worst {}
foreach sta_pin [get_pins -hierarchical */CLK] {
  set slew [get_property $sta_pin slew_max_rise]
  if {$slew eq "" || $slew <= $eco_leaf_slew} {
    continue
  }
  set driver [lindex [get_pins -quiet -of [get_nets -of $sta_pin] -filter "direction==output"] 0]
  if {$driver eq ""} {
    continue
  }
  set name [[sta::sta_to_db_inst [get_cells -of $driver]] getName]
  if {![dict exists $leaf_worst $name] || [dict get $leaf_worst $name] < $slew} {
    dict set leaf_worst $name $slew
  }
}

set leaf_start {}
foreach inst [$block getInsts] {
  dict set leaf_start [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
global_route -start_incremental

set leaf_touched {}
dict for {name slew} $leaf_worst {
  set inst [$block findInst $name]
  set master [[$inst getMaster] getName]
  set output [$inst findITerm Y]
  if {![string match BUF* $master] || $output eq "NULL"} {
    puts [format "ECO leaf %s (%s): %.1f ps at SS, not a buffer, kept" $name $master $slew]
    continue
  }
  set registers {}
  set other 0
  foreach iterm [[$output getNet] getITerms] {
    set load [$iterm getInst]
    if {![$iterm isInputSignal] || [string match clkload* [$load getName]]} {
      continue
    }
    if {[regexp {^(SDF|DFF|DLL|DHL)} [[$load getMaster] getName]]} {
      lappend registers $iterm
    } else {
      incr other
    }
  }
  if {$other > 0} {
    puts [format "ECO leaf %s: %.1f ps at SS, drives %d cells other than registers, kept" $name $slew $other]
    continue
  }
  dict set leaf_touched $name $inst
  if {[llength $registers] >= $eco_leaf_split_min} {
    set copy [eco_split_leaf $inst $registers]
    dict set leaf_touched [$copy getName] $copy
    puts [format "ECO leaf %s: %.1f ps at SS, split over its %d registers (copy %s)" \
      $name $slew [llength $registers] [$copy getName]]
  } else {
    lassign [eco_centre $registers] x y
    $inst setLocation $x $y
    puts [format "ECO leaf %s: %.1f ps at SS, moved to the centre of its %d registers" \
      $name $slew [llength $registers]]
  }
}

# Only the split and moved drivers may move in legalization
set locked {}
foreach inst [$block getInsts] {
  if {![dict exists $leaf_touched [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Bank read-bus repeaters and loads behind a bank (bus_loads.tcl). The
# placer and every repair before this point may put them there, and no
# later stage moves a cell, so they are taken out here, after the last
# repair. They are legalized on their own: the hard blockages over the
# backs that keep them out would also bar the leaf drivers above from
# the centres of their registers, some of which lie there (DPL-0036 on
# four of them when both were legalized together, runs/eco_7.rst).
source $project/flow/bus_loads.tcl
set bus_moved [bus_loads_mend $block]
dict for {name inst} $bus_moved {
  dict set leaf_touched $name $inst
}

check_placement -verbose

set leaf_nets {}
dict for {name inst} $leaf_touched {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set leaf_nets [$net getName] $net
    }
  }
  lassign [$inst getLocation] x y
  puts [format "ECO leaf %s at %.3f %.3f" $name [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
dict for {name net} $leaf_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  dict set changed $name $net
}
global_connect
global_route -end_incremental
puts "ECO leaf: [dict size $leaf_touched] drivers split or moved, [dict size $leaf_nets] nets, [dict size $changed] nets changed in all"

set list [open $build/$eco_out.nets w]
puts $list [join [lsort [dict keys $changed]] \n]
close $list
write_db [stage_db $eco_out]
