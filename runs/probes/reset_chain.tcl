# ------------------------------------------------------------------
# reset_chain.tcl : probe of the fastest reset-to-port path that the
# port positions allow
# ------------------------------------------------------------------
# Not part of the flow; it writes no database. It opens 6_3_fix, cuts
# the reset input of the AND gate in front of chan_ready and of
# sym_out_valid off the flow's buffers, and feeds each from the
# core_rst_n pin through its own straight chain of repeaters, laid
# along an L (east at the pin's height, then north or south to the
# gate) at SPACING um, legalized. Placement wires are timed with the
# resistance and capacitance of LAYER. The gates and the port buffers
# stay where the flow put them. runs/route_8.rst, section 9, gives the
# figures.
#
#   SPACING=120 LAYER=M7 REP=BUFx12f_ASAP7_75t_SL \
#   PROJECT_ROOT=$PWD FLOW_BUILD=$PWD/build/flow \
#   openroad -exit -no_init -threads 1 runs/probes/reset_chain.tcl
#
# The gate names and the flow's buffers (place10904, place10905) are
# those of route-8's 6_3_fix.

source $::env(PROJECT_ROOT)/flow/open.tcl
open_stage 6_3_fix
set ::clock_tree_built 1
read_constraints func
source $::env(PROJECT_ROOT)/flow/settings.tcl

set block   [ord::get_db_block]
set spacing $::env(SPACING)
set master  [[ord::get_db] findMaster $::env(REP)]

proc inst_centre {name} {
  set b [[[ord::get_db_block] findInst $name] getBBox]
  return [list [expr {([$b xMin] + [$b xMax]) / 2000.0}] [expr {([$b yMin] + [$b yMax]) / 2000.0}]]
}

set pin_box [[lindex [[$block findBTerm core_rst_n] getBPins] 0] getBBox]
set x0 [expr {[$pin_box xMax] / 1000.0}]
set y0 [expr {([$pin_box yMin] + [$pin_box yMax]) / 2000.0}]
set n 0
foreach {port gate} {chan_ready _183084_ sym_out_valid _183082_} {
  # The gate's input driven by the flow's reset buffers
  set reset_pin ""
  foreach pin [get_pins -of_objects [get_cells $gate] -filter "direction == input"] {
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      if {[get_name [get_cells -of_objects $driver]] in {place10904 place10905}} { set reset_pin $pin }
    }
  }
  if {$reset_pin eq ""} { error "no reset input found on $gate" }
  lassign [inst_centre $gate] x1 y1
  set dx [expr {abs($x1 - $x0)}]
  set length [expr {$dx + abs($y1 - $y0)}]
  set count [expr {int(ceil($length / $spacing))}]
  set previous [[$block findBTerm core_rst_n] getNet]
  for {set s 0} {$s < $count} {incr s} {
    set d [expr {$s * $length / $count + 1.0}]
    if {$d <= $dx} {
      set x [expr {$x0 + ($x1 > $x0 ? 1 : -1) * $d}]; set y $y0
    } else {
      set x $x1; set y [expr {$y0 + ($y1 > $y0 ? 1 : -1) * ($d - $dx)}]
    }
    incr n
    set inst [odb::dbInst_create $block $master probe_rep_$n]
    set net  [odb::dbNet_create $block probe_net_$n]
    [$inst findITerm A] connect $previous
    [$inst findITerm Y] connect $net
    $inst setLocation [expr {int($x * 1000)}] [expr {int($y * 1000)}]
    $inst setPlacementStatus PLACED
    set previous $net
  }
  set iterm [$block findITerm [get_full_name $reset_pin]]
  $iterm disconnect
  $iterm connect $previous
  puts [format "PROBE %s: %.1f um from the pin, %d repeaters" $port $length $count]
}
detailed_placement
set_wire_rc -signal -layer $::env(LAYER)
estimate_parasitics -placement
# The bound from the pin (reset_to_port in constraints/common.tcl); the
# slack is taken against it, so arrival = bound - slack
set bound 100
foreach port {chan_ready sym_out_valid} {
  report_checks -corner slow -from [get_ports core_rst_n] -to [get_ports $port] -fields {cap slew} -digits 1
  set path_end [lindex [find_timing_paths -from [get_ports core_rst_n] -to [get_ports $port] -corner slow] 0]
  set slack    [get_property $path_end slack]
  puts [format "PROBE %s at SS: arrival %.1f ps, slack %.1f ps (repeaters every %s um, %s wires)" \
    $port [expr {$bound - $slack}] $slack $spacing $::env(LAYER)]
}
