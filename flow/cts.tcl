# ------------------------------------------------------------------
# cts.tcl : clock trees and timing repair
# ------------------------------------------------------------------

source $::env(PROJECT_ROOT)/flow/open.tcl

open_stage 5_place
read_constraints func
file mkdir $build/reports
set block [ord::get_db_block]

set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_clock_layer-$max_routing_layer

# The platform's clock wire model is 51 ohm/um. The tree is routed on
# M5 and above, at about 19 ohm/um.
set_wire_rc -clock -layer $cts_wire_layer

# ------------------------------------------------------------------
# Tree
# ------------------------------------------------------------------
# The SRAM clock pins stay on the tree, which puts them on the branch
# that feeds the clock gates, ahead of the registers. The macros need
# 50 ps of hold, and an early clock gives their inputs that margin.

# The builder's own latency balancing (delay buffers ahead of gates'
# branches) is left out: clock_balance.tcl balances the branches from
# timed arrivals instead (see there).
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer \
  -sink_clustering_enable -repair_clock_nets -no_insertion_delay

# ------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------
# Port budgets count from the mean clock arrival, which exists only
# now, so the constraints are read again with the tree in place.

set ::clock_tree_built 1
read_sdc $project/constraints/func.sdc

source $project/flow/clock_balance.tcl
balance_clock 25.0
# the mean clock arrival moved, and the port budgets with it
read_sdc $project/constraints/func.sdc

estimate_parasitics -placement
report_clock_skew > $build/reports/6_cts_skew.rpt
report_clock_latency -clock [all_clocks] > $build/reports/6_cts_latency.rpt
report_slack "after the tree"

repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_slack "after repair"
report_checks -path_delay max -corner slow -group_path_count 5 > $build/reports/6_cts_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 5 > $build/reports/6_cts_hold.rpt

write_db [stage_db 6_1_cts]
