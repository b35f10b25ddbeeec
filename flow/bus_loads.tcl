# ------------------------------------------------------------------
# bus_loads.tcl : bank read-bus loads out from behind the banks
# ------------------------------------------------------------------
# Sourced by every stage that places or repairs cells: placement
# (5_place, after legalization), the repair before routing (6_3_fix),
# the repair at global routing (7_1_groute) and the routed ECO
# (9_1_eco, after its repair and clock-leaf splits, the last step of the
# flow that places cells). Each calls bus_loads_mend, which moves the
# cells (bus_loads_move), legalizes them alone and fails if one is left
# behind a bank (bus_loads_legalize), and returns a dict (name ->
# instance) of the moved cells.
#
# A bank's back is the strip beside the edge opposite its pins, over the
# bank's height, out to the next macro, the die edge or the notch. A
# read-bus route into it must go round the bank from the pin channel.
# The placer puts read-multiplexer gates there, where half-perimeter
# wire length sees a short distance: on route-8's placement 194 read-bus
# cells stood behind factor bank 3, the last bank of the factor row,
# which faces the notch and has no soft blockage (blocking the whole
# strip at placement cost 40 ps; route-6), and 32 behind channel bank
# 0, whose soft blockage binds the global placer only. Routed, 56 of
# the 66 bits over 1.3 times their Manhattan distance ended at such
# gates, the worst at 4.52 (runs/route_9.rst, section 2).
#
# Each bank read-data bit is followed through repeaters to its final
# loads. A repeater or final load whose centre lies in any bank's back
# is moved across the back's inner edge, the one that faces the die's
# interior (below the factor row, above the channel row), at the same
# x, and legalized there. Hard placement blockages over every back
# keep the legalizer from putting it back; they are removed after
# legalization. Taken out at placement, the cells are timed and
# repaired where they stand and the first route follows them; each
# later stage that may add or move such a cell takes it out again.

# Backs of all bank macros: list of {xmin ymin xmax ymax inner_edge}
# in database units, inner_edge being "south" or "north". rows lists
# {master low high}: the x span in um of the row of that master's
# banks, as the floorplan sets it (the factor row from the west edge to
# the notch, the channel row from the middle of the die to the east
# edge). A back runs from the bank's back edge to the next bank of any
# row that it faces, or to its row's end.
proc bus_backs {block rows} {
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set banks {}
  set span {}
  foreach row $rows {
    lassign $row master low high
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq $master} {
        lappend banks $inst
        dict set span [$inst getName] [list [expr {round($low * $dbu)}] [expr {round($high * $dbu)}]]
      }
    }
  }
  set backs {}
  foreach bank $banks {
    set box [$bank getBBox]
    lassign [dict get $span [$bank getName]] low high
    set pin_x {}
    foreach iterm [$bank getITerms] {
      if {[string match rd_out* [[$iterm getMTerm] getName]]} {
        lassign [$iterm getAvgXY] found x y
        if {$found} {
          lappend pin_x $x
        }
      }
    }
    if {[llength $pin_x] == 0} {
      error "bus_loads: [$bank getName] has no rd_out pin shape"
    }
    set mean_x [expr {[tcl::mathop::+ {*}$pin_x] / double([llength $pin_x])}]
    set centre_x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y_min [$box yMin]
    set y_max [$box yMax]
    if {$mean_x < $centre_x} {
      # Pins on the west edge: the back lies east
      set from [$box xMax]
      set to $high
      foreach other $banks {
        set obox [$other getBBox]
        if {$other ne $bank && [$obox xMin] >= $from && [$obox yMin] < $y_max && [$obox yMax] > $y_min} {
          set to [expr {min($to, [$obox xMin])}]
        }
      }
      set region [list $from $y_min $to $y_max]
    } else {
      set from [$box xMin]
      set to $low
      foreach other $banks {
        set obox [$other getBBox]
        if {$other ne $bank && [$obox xMax] <= $from && [$obox yMin] < $y_max && [$obox yMax] > $y_min} {
          set to [expr {max($to, [$obox xMax])}]
        }
      }
      set region [list $to $y_min $from $y_max]
    }
    if {[lindex $region 2] <= [lindex $region 0]} {
      continue
    }
    # The inner edge faces the die's interior: a bank in the upper half
    # has its back's free side to the south
    set inner [expr {($y_min + $y_max) / 2 > ([$die yMin] + [$die yMax]) / 2 ? "south" : "north"}]
    lappend backs [concat $region $inner]
  }
  return $backs
}

proc bus_in_back {inst backs} {
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach back $backs {
    lassign $back x1 y1 x2 y2 inner
    if {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2} {
      return $back
    }
  }
  return ""
}

proc bus_is_repeater {inst} {
  return [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]
}

# Repeaters and final loads of every bank read-data bit
proc bus_cells {block macros} {
  set cells {}
  foreach bank [$block getInsts] {
    if {[[$bank getMaster] getName] ni $macros} {
      continue
    }
    foreach driver [$bank getITerms] {
      if {![string match rd_out* [[$driver getMTerm] getName]] || [$driver getNet] eq "NULL"} {
        continue
      }
      set queue [list [$driver getNet]]
      set seen {}
      while {[llength $queue] > 0} {
        set queue [lassign $queue net]
        if {[dict exists $seen [$net getName]]} {
          continue
        }
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
          if {![$iterm isInputSignal]} {
            continue
          }
          set inst [$iterm getInst]
          dict set cells [$inst getName] $inst
          if {[bus_is_repeater $inst]} {
            foreach out [$inst getITerms] {
              if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                lappend queue [$out getNet]
              }
            }
          }
        }
      }
    }
  }
  return $cells
}

proc bus_loads_move {block rows} {
  global bus_backs_found bus_blockages
  set bus_backs_found [bus_backs $block $rows]
  set macros [lmap row $rows {lindex $row 0}]
  set dbu [$block getDbUnitsPerMicron]
  foreach back $bus_backs_found {
    lassign $back x1 y1 x2 y2 inner
    puts [format "BUS back %.3f %.3f %.3f %.3f um, inner edge %s" \
      [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}] \
      [expr {$x2 / double($dbu)}] [expr {$y2 / double($dbu)}] $inner]
  }
  set moved {}
  dict for {name inst} [bus_cells $block $macros] {
    if {[$inst getPlacementStatus] ni {PLACED LOCKED}} {
      continue
    }
    set back [bus_in_back $inst $bus_backs_found]
    if {$back eq ""} {
      continue
    }
    lassign $back x1 y1 x2 y2 inner
    lassign [$inst getLocation] x y
    set height [[$inst getMaster] getHeight]
    set new_y [expr {$inner eq "south" ? $y1 - $height : $y2}]
    $inst setLocation $x $new_y
    $inst setPlacementStatus PLACED
    dict set moved $name $inst
    puts [format "BUS move %s (%s) from %.3f %.3f to y %.3f um" $name [[$inst getMaster] getName] \
      [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [expr {$new_y / double($dbu)}]]
  }
  # Hard blockages over the backs for the legalizer
  set bus_blockages {}
  foreach back $bus_backs_found {
    lassign $back x1 y1 x2 y2 inner
    lappend bus_blockages [odb::dbBlockage_create $block $x1 $y1 $x2 $y2]
  }
  puts "BUS [dict size $moved] repeaters and loads of bank read buses moved out of [llength $bus_backs_found] bank backs"
  return $moved
}

# Legalization of the moved cells alone (every other placed cell
# locked), then the blockages go, and every moved cell must stand
# outside the backs
proc bus_loads_legalize {block moved} {
  global bus_backs_found bus_blockages
  set locked {}
  foreach inst [$block getInsts] {
    if {![dict exists $moved [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach blockage $bus_blockages {
    odb::dbBlockage_destroy $blockage
  }
  set left 0
  dict for {name inst} $moved {
    if {[bus_in_back $inst $bus_backs_found] ne ""} {
      incr left
      puts "BUS still behind a bank after legalization: $name"
    }
  }
  if {$left > 0} {
    error "bus_loads: $left moved cells are behind a bank after legalization"
  }
  puts "BUS every moved cell is outside the bank backs"
}

# Rows of the bank macros from the floorplan's outline (outline.tcl):
# the factor row from the west edge to the middle of the die, the
# channel row from the middle to the east edge. Moves and legalizes;
# returns the moved cells.
proc bus_loads_mend {block} {
  global build
  source $build/outline.tcl
  set rows [list [list fakeram_256x128 0 [expr {$outline_width / 2.0}]] \
                 [list fakeram_256x64 [expr {$outline_width / 2.0}] $outline_width]]
  set moved [bus_loads_move $block $rows]
  if {[dict size $moved] > 0} {
    bus_loads_legalize $block $moved
  } else {
    global bus_blockages
    foreach blockage $bus_blockages {
      odb::dbBlockage_destroy $blockage
    }
  }
  return $moved
}
