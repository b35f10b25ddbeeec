# ------------------------------------------------------------------
# floorplan.tcl : L-shaped outline, macro and pin placement
# ------------------------------------------------------------------

source $::env(PROJECT_ROOT)/flow/open.tcl

read_physical
read_libraries
read_verilog $build/1_synth.v
link_design cholesky_precoder

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} {
  global dbu
  return [expr {round($value * $dbu)}]
}

proc snap {value grid} {
  return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

# ------------------------------------------------------------------
# Area from the netlist
# ------------------------------------------------------------------
# Scan flops replace the plain ones before placement, so their extra
# area is counted here.

set cell_area  0.0
set macro_area 0.0
set scan_area  0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive flavour]} {
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    set twin_area [expr {[$twin getWidth] * [$twin getHeight] / double($dbu * $dbu)}]
    set scan_area [expr {$scan_area + $twin_area - $area}]
  }
}

# ------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------
# The L is the W x H box less its north-east quarter, so
# 0.75 W H = (cells + scan + macros) / utilization, with W = 1.6 H.

set l_area     [expr {($cell_area + $scan_area + $macro_area) / $floorplan_utilization}]
set derived_h  [expr {sqrt($l_area / 0.75 / $floorplan_aspect)}]
set derived_w  [expr {$floorplan_aspect * $derived_h}]
if {[llength $floorplan_box] == 2} {
  lassign $floorplan_box width height
} else {
  set width  [snap $derived_w $box_grid_x]
  set height [snap $derived_h $box_grid_y]
}
set half_w [expr {$width / 2.0}]
set half_h [expr {$height / 2.0}]
set m      $core_margin

puts [format "FLOORPLAN cells %.1f um2, scan %.1f um2, macros %.1f um2" \
  $cell_area $scan_area $macro_area]
puts [format "FLOORPLAN derived box %.2f x %.2f um, used %.3f x %.3f um" \
  $derived_w $derived_h $width $height]
puts [format "FLOORPLAN L area %.1f um2, utilization %.1f%%" \
  [expr {0.75 * $width * $height}] \
  [expr {100.0 * ($cell_area + $scan_area + $macro_area) / (0.75 * $width * $height)}]]

set outline [open $build/outline.tcl w]
puts $outline "set outline_width      $width"
puts $outline "set outline_height     $height"
puts $outline "set outline_cell_area  [format %.2f $cell_area]"
puts $outline "set outline_scan_area  [format %.2f $scan_area]"
puts $outline "set outline_macro_area [format %.2f $macro_area]"
close $outline

initialize_floorplan -site $site_name \
  -die_area [list 0 0  $width 0  $width $half_h  $half_w $half_h  $half_w $height  0 $height] \
  -core_area [list $m $m  [expr {$width - $m}] $m  [expr {$width - $m}] [expr {$half_h - $m}] \
                   [expr {$half_w - $m}] [expr {$half_h - $m}]  [expr {$half_w - $m}] [expr {$height - $m}] \
                   $m [expr {$height - $m}]]
source $platform_dir/openRoad/make_tracks.tcl

# ------------------------------------------------------------------
# Notch
# ------------------------------------------------------------------
# Rows already stop at the notch. A hard placement blockage and an
# obstruction on every metal keep cells, wires and straps out of it.

set notch [list [um $half_w] [um $half_h] [um $width] [um $height]]
odb::dbBlockage_create $block {*}$notch
foreach layer [[$db getTech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    odb::dbObstruction_create $block $layer {*}$notch
  }
}

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------
# Pins are on each macro's left edge. In a pair the west macro is
# mirrored (MY), so both pin edges face the channel between them.

proc macros_of {master} {
  global block
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

proc place_pairs {names x y} {
  global block macro_channel macro_pair_gap dbu
  set width [expr {[[[$block findInst [lindex $names 0]] getMaster] getWidth] / double($dbu)}]
  foreach {west east} $names {
    place_macro -macro_name $west -location [list $x $y] -orientation MY
    place_macro -macro_name $east -location [list [expr {$x + $width + $macro_channel}] $y] -orientation R0
    set x [expr {$x + 2 * $width + $macro_channel + $macro_pair_gap}]
  }
}

proc pair_span {names} {
  global block macro_channel macro_pair_gap dbu
  set width [expr {[[[$block findInst [lindex $names 0]] getMaster] getWidth] / double($dbu)}]
  set pairs [expr {[llength $names] / 2}]
  return [expr {$pairs * (2 * $width + $macro_channel) + ($pairs - 1) * $macro_pair_gap}]
}

# Channel banks: south edge of the south arm, flush with the east edge
set channel_banks [macros_of fakeram_256x64]
set span [pair_span $channel_banks]
place_pairs $channel_banks [expr {floor(($width - $m - $span) / 0.054) * 0.054}] $m

# Factor banks: north edge of the west arm, centred between the west
# edge and the notch, with their channels opening south
set factor_banks [macros_of fakeram_256x128]
set span [pair_span $factor_banks]
set bank_height [expr {[[[$block findInst [lindex $factor_banks 0]] getMaster] getHeight] / double($dbu)}]
set x [expr {floor(($half_w - $span) / 2.0 / 0.054) * 0.054}]
set y [expr {floor(($height - $m - $bank_height) / 0.27) * 0.27}]
place_pairs $factor_banks $x $y

foreach name [concat $channel_banks $factor_banks] {
  [$block findInst $name] setPlacementStatus FIRM
}

# Pin channels: a soft blockage between the facing pin edges keeps the
# global placer's general logic out, while the legalizer and repair may
# still put the bank registers and hold buffers there. A partial
# blockage was taken as hard by the legalizer.
foreach {west east} [concat $channel_banks $factor_banks] {
  set left  [[$block findInst $west] getBBox]
  set right [[$block findInst $east] getBBox]
  set channel [odb::dbBlockage_create $block [$left xMax] [$left yMin] [$right xMin] [$right yMax]]
  $channel setSoft
}

# Backs of the banks: a soft blockage beside each bank's back edge, over
# the bank's height, out to the next bank, or for the first bank of a
# row out to the row's start: the west edge for the factor banks, the
# corner quadrant (x = W/2) for the channel banks. The placer put
# read-bus loads there (flowA: 221 and 224 of the 256 loads of factor
# banks 0 and 2, 39 and 28 of the 48 of channel banks 0 and 2; eco-4:
# factor bank 0's rd_out[106] routed 4.59 times its Manhattan distance
# round the macro), where half-perimeter wire length sees a short
# distance and the route must go round the macro. Without logic behind
# the banks the loads sit beyond the ends of the pin channels, as the
# plan has the buses run.
proc bank_backs {banks low high} {
  global block dbu
  set edges {}
  set xs {}
  foreach {west east} $banks {
    foreach {name side} [list $west west $east east] {
      set box [[$block findInst $name] getBBox]
      lappend edges [list $side [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
      lappend xs [$box xMin] [$box xMax]
    }
  }
  foreach edge $edges {
    lassign $edge side x_min x_max y_min y_max
    if {$side eq "west"} {
      set limit $low
      foreach x $xs {
        if {$x < $x_min && $x > $limit} {
          set limit $x
        }
      }
      set region [list $limit $y_min $x_min $y_max]
    } else {
      # The last bank of a row faces the notch or the east edge with its
      # back, where no consumer sits; blocking that stretch pushed a
      # factor-bank register into the notch (DPL-0036 on a trial).
      set limit $high
      foreach x $xs {
        if {$x > $x_max && $x < $limit} {
          set limit $x
        }
      }
      if {$limit == $high} {
        continue
      }
      set region [list $x_max $y_min $limit $y_max]
    }
    if {[lindex $region 2] > [lindex $region 0]} {
      set back [odb::dbBlockage_create $block {*}$region]
      $back setSoft
      puts [format "soft blockage behind a bank: %.3f %.3f %.3f %.3f um" \
        {*}[lmap v $region {expr {$v / double($dbu)}}]]
    }
  }
}
bank_backs $factor_banks 0 [um $half_w]
bank_backs $channel_banks [um $half_w] [um $width]

# ------------------------------------------------------------------
# Taps
# ------------------------------------------------------------------

tapcell -distance $tap_distance \
  -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# ------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------
# Pins are spread evenly over a stretch of one edge, on the tracks of
# the edge's layer. Horizontal edges take M5, vertical edges M4.

set pin_length 0.240

proc ports_of {patterns} {
  global block
  set found {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend found $name
        break
      }
    }
  }
  return [lsort -dictionary $found]
}

# edge: west (x = edge), south (y = edge), notch_south, notch_west
proc place_edge_pins {names edge position from to} {
  global pin_length pin_layer_horizontal pin_layer_vertical
  set count [llength $names]
  if {$count == 0} {
    error "no ports for the $edge edge"
  }
  if {$edge in {west notch_west}} {
    set layer $pin_layer_horizontal
    set track 0.048
    set offset 0.012
  } else {
    set layer $pin_layer_vertical
    set track 0.048
    set offset 0.012
  }
  set step [expr {($to - $from) / double($count)}]
  if {$step < 2 * $track} {
    error "[llength $names] pins do not fit between $from and $to on the $edge edge"
  }
  set index 0
  foreach name $names {
    set along [expr {$from + ($index + 0.5) * $step}]
    set along [expr {$offset + round(($along - $offset) / $track) * $track}]
    switch $edge {
      west {
        set location [list [expr {$position + $pin_length / 2}] $along]
        set size [list $pin_length 0.024]
      }
      notch_west {
        set location [list [expr {$position - $pin_length / 2}] $along]
        set size [list $pin_length 0.024]
      }
      south {
        set location [list $along [expr {$position + $pin_length / 2}]]
        set size [list 0.024 $pin_length]
      }
      notch_south {
        set location [list $along [expr {$position - $pin_length / 2}]]
        set size [list 0.024 $pin_length]
      }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -placed_status
    incr index
  }
}

set keep $pin_corner_keepout

# West edge: symbol input low, clocks and resets in the middle, register port high
place_edge_pins [ports_of sym_in_*] west 0 $keep [expr {0.45 * $height}]
place_edge_pins [ports_of {core_clk core_rst_n cfg_clk cfg_rst_n}] west 0 \
  [expr {0.47 * $height}] [expr {0.53 * $height}]
place_edge_pins [ports_of reg_*] west 0 [expr {0.55 * $height}] [expr {$height - $keep}]

# South edge: scan ports at the west end, then the symbol output
place_edge_pins [ports_of scan_*] south 0 $keep [expr {0.12 * $width}]
place_edge_pins [ports_of sym_out_*] south 0 [expr {0.14 * $width}] [expr {$half_w - $keep}]

# Notch edges: channel data along its south edge, handshake on its west edge
place_edge_pins [ports_of chan_data*] notch_south $half_h [expr {$half_w + $keep}] [expr {$width - $keep}]
place_edge_pins [ports_of {chan_valid chan_first chan_slot* chan_ready}] notch_west $half_w \
  [expr {$half_h + $keep}] [expr {$half_h + $keep + 12.0}]

# Every port must be placed
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    error "port [$bterm getName] has no pin"
  }
}

write_db [stage_db 2_floorplan]
