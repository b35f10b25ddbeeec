# ------------------------------------------------------------------
# rail_vias.tcl : supply rail joins and via1 end-caps
# ------------------------------------------------------------------
# pdngen ends a core M5 strap at the last rail of its own net that it
# crosses ahead of a macro's halo. The next rail of that net, one row
# further on and still outside the halo, is then joined to the grid
# only beyond the ends of the macros' span. Route-2 showed it: the VSS
# rail at y = 117.18 um, below factor banks 0 to 3, was fed from about
# 50 um away on each side and dropped 6.56% (runs/route_2.rst).
#
# join_end_rails extends every such strap over that rail and copies the
# strap's via stack from the rail it last crosses to the new one. It
# adds nothing where every rail is joined, so it may be run on a grid
# that already has the vias.

proc join_end_rails {block strap_layer strap_width} {
  set tech   [$block getTech]
  set dbu    [$block getDbUnitsPerMicron]
  set reach  [expr {round(0.6 * $dbu)}]
  set width  [expr {round($strap_width * $dbu)}]
  set added  0
  foreach net_name {VDD VSS} {
    set net   [$block findNet $net_name]
    set swire [lindex [$net getSWires] 0]
    set rails {}
    set straps {}
    set stacks {}
    foreach wire [$net getSWires] {
      foreach box [$wire getWires] {
        set cx [expr {([$box xMin] + [$box xMax]) / 2}]
        set cy [expr {([$box yMin] + [$box yMax]) / 2}]
        if {[$box isVia]} {
          dict lappend stacks "$cx,$cy" $box
          continue
        }
        set layer [[$box getTechLayer] getName]
        if {$layer eq "M1"} {
          lappend rails [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        } elseif {$layer eq $strap_layer && [$box xMax] - [$box xMin] == $width} {
          lappend straps $box
        } elseif {$layer ne $strap_layer} {
          # landing pads of the via stacks
          dict lappend stacks "$cx,$cy" $box
        }
      }
    }
    foreach strap $straps {
      set x1 [$strap xMin]
      set x2 [$strap xMax]
      set cx [expr {($x1 + $x2) / 2}]
      foreach side {top bottom} {
        # the rail that the strap's end crosses, and the next one beyond
        set last ""
        set next ""
        foreach rail $rails {
          lassign $rail rx1 ry1 rx2 ry2
          if {$rx1 > $x1 || $rx2 < $x2} {
            continue
          }
          set ry [expr {($ry1 + $ry2) / 2}]
          if {$side eq "top"} {
            set end [$strap yMax]
            if {$ry <= $end && $ry >= [$strap yMin]} {
              if {$last eq "" || $ry > $last} { set last $ry }
            } elseif {$ry > $end && $ry <= $end + $reach} {
              if {$next eq "" || $ry < $next} { set next $ry }
            }
          } else {
            set end [$strap yMin]
            if {$ry >= $end && $ry <= [$strap yMax]} {
              if {$last eq "" || $ry < $last} { set last $ry }
            } elseif {$ry < $end && $ry >= $end - $reach} {
              if {$next eq "" || $ry > $next} { set next $ry }
            }
          }
        }
        if {$last eq "" || $next eq "" || ![dict exists $stacks "$cx,$last"] ||
            [dict exists $stacks "$cx,$next"]} {
          continue
        }
        set dy [expr {$next - $last}]
        # the strap, extended by the rail pitch beyond its end
        if {$side eq "top"} {
          odb::dbSBox_create $swire [$strap getTechLayer] $x1 [$strap yMax] $x2 \
            [expr {[$strap yMax] + $dy}] STRIPE
        } else {
          odb::dbSBox_create $swire [$strap getTechLayer] $x1 \
            [expr {[$strap yMin] + $dy}] $x2 [$strap yMin] STRIPE
        }
        foreach box [dict get $stacks "$cx,$last"] {
          if {[$box isVia]} {
            set origin [$box getViaXY]
            set vx [lindex $origin 0]
            set vy [expr {[lindex $origin 1] + $dy}]
            if {[$box getTechVia] ne "NULL"} {
              set copy [odb::dbSBox_create $swire [$box getTechVia] $vx $vy STRIPE]
            } else {
              set copy [odb::dbSBox_create $swire [$box getBlockVia] $vx $vy STRIPE]
            }
            if {[$copy yMin] - [$box yMin] != $dy || [$copy xMin] != [$box xMin]} {
              error "join_end_rails: a copied via landed off its place"
            }
          } else {
            odb::dbSBox_create $swire [$box getTechLayer] [$box xMin] \
              [expr {[$box yMin] + $dy}] [$box xMax] [expr {[$box yMax] + $dy}] STRIPE
          }
        }
        incr added
        puts [format "RAIL %s strap at x %.3f joined to the rail at y %.3f" \
          $net_name [expr {double($cx) / $dbu}] [expr {double($next) / $dbu}]]
      }
    }
  }
  return $added
}

# The supply via1 stacks end their M2 landing 5 nm past the outer cuts,
# which the deck's V1.S.3 counts as no end-cap. A signal cut on the
# first M2 track beside the rail then sits within 30 nm, corner to
# corner, of an uncapped supply cut (route-2: 162 markers in the windows
# that ran). Each stack's M2 is extended to half_length on both sides.
proc widen_rail_pads {block half_length_um} {
  set m2 [[$block getTech] findLayer M2]
  set dbu [$block getDbUnitsPerMicron]
  set half [expr {round($half_length_um * $dbu)}]
  set widened 0
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set swire [lindex [$net getSWires] 0]
    set origins {}
    set pads {}
    foreach wire [$net getSWires] {
      foreach box [$wire getWires] {
        if {[$box isVia]} {
          if {[$box getBlockVia] ne "NULL" && [string match via1_* [[$box getBlockVia] getName]]} {
            lappend origins [$box getViaXY]
          }
        } elseif {[$box getTechLayer] eq $m2} {
          dict set pads "[$box xMin],[$box yMin],[$box xMax],[$box yMax]" 1
        }
      }
    }
    foreach origin $origins {
      lassign $origin x y
      set half_width [expr {round(0.009 * $dbu)}]
      set box [list [expr {$x - $half}] [expr {$y - $half_width}] \
                    [expr {$x + $half}] [expr {$y + $half_width}]]
      if {[dict exists $pads [join $box ,]]} {
        continue
      }
      odb::dbSBox_create $swire $m2 {*}$box STRIPE
      incr widened
    }
  }
  return $widened
}
