# ------------------------------------------------------------------
# route.tcl : global routing on M2 to M7 and repair (stage 7_1_groute)
# ------------------------------------------------------------------
# Starts from 6_3_fix, the tree after eco.tcl's repairs (ECO_AT=cts);
# route_detail.tcl routes the result in detail.

source $::env(PROJECT_ROOT)/flow/open.tcl

open_stage 6_3_fix
set ::clock_tree_built 1
read_constraints func
file mkdir $build/reports

set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_clock_layer-$max_routing_layer
set_wire_rc -clock -layer $cts_wire_layer

# ------------------------------------------------------------------
# SRAM clock pins
# ------------------------------------------------------------------
# Each SRAM's clock pin lies at the far corner of its pin edge, where
# only M2 and M3 reach it. On the tree's shared leaf net the global
# router took the net there and back on those layers, and registers on
# the same net came 150 ps late at the fast corner (hold -148 ps at 727
# endpoints, runs/route_7.rst). A buffer next to each pin puts that
# stretch on a net of its own.

set block [ord::get_db_block]
set macro_clock_buffers 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin_box [[$inst findITerm clk] getBBox]
  set box [$inst getBBox]
  set y [expr {[$pin_box yMin] / 1000.0 - 3.0}]
  if {[$pin_box xMin] - [$box xMin] < [$box xMax] - [$pin_box xMax]} {
    set x [expr {[$box xMin] / 1000.0 - 4.5}]
  } else {
    set x [expr {[$box xMax] / 1000.0 + 3.0}]
  }
  incr macro_clock_buffers
  insert_buffer -buffer_cell [lindex $cts_buffers end] -load_pins [get_pins [$inst getName]/clk] \
    -location [list $x $y] -buffer_name macro_clkbuf_$macro_clock_buffers \
    -net_name macro_clk_$macro_clock_buffers
  [[$inst findITerm clk] getNet] setSigType CLOCK
}
puts "SRAM clock pins buffered: $macro_clock_buffers"
detailed_placement
global_connect

# ------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------
# Lower layers are derated more, because M2 and M3 carry the pin
# access of the standard cells. Route-1 (runs/route_1.rst) used the
# settings' figures and left two thirds of the first detailed pass's
# 33,873 markers on M2 (end-of-line keep-out, shorts), while global
# routing used only 19.7% of all tracks. M2 and M3 are therefore
# derated further here, which moves wires up to M4-M7 where tracks are
# free. The figures stand here, not in settings.tcl, so that the
# earlier stages' inputs are unchanged.
set route_adjustment {M2 0.70 M3 0.50 M4 0.30 M5 0.25 M6 0.20 M7 0.15}
foreach {layer adjustment} $route_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $build/reports/7_route_congestion.rpt \
  -critical_nets_percentage 10

estimate_parasitics -global_routing
report_slack "after global route"

# Wires estimated from the routes replace the placement model, so
# timing is repaired again and the routes follow the moved cells.
# Buffer removal is left out. On route-7 its first moves ripped up a
# route on an edge of the die's south row twice, and the incremental
# router stopped with GRT-0229 (usage 65534, a count below zero).
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal
repair_timing -hold -hold_margin $hold_margin
detailed_placement
# Bank read-bus repeaters and loads that the repairs put behind a bank
# (bus_loads.tcl)
source $project/flow/bus_loads.tcl
bus_loads_mend $block
global_connect
# The hold buffers and resized cells that the repairs add can leave
# some global-routing cells over capacity (route-4 stopped here with
# GRT-0116). The routes are kept: detailed routing resolves local
# overflow, and what it leaves is counted by check_drc in finish and by
# sign-off.
global_route -end_incremental -allow_congestion
estimate_parasitics -global_routing
report_slack "after repair at global route"
report_checks -path_delay max -corner slow -group_path_count 25 \
  -endpoint_path_count 1 -format end > $build/reports/7_1_groute_ends.rpt
report_checks -path_delay max -corner slow -group_path_count 2 \
  -format full_clock_expanded > $build/reports/7_1_groute_setup.rpt

write_db [stage_db 7_1_groute]

