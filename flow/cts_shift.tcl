# ------------------------------------------------------------------
# cts_shift.tcl : hold repair of the scan shift paths
# ------------------------------------------------------------------

source $::env(PROJECT_ROOT)/flow/open.tcl

open_stage 6_1_cts

# scan_en is left free and timed as an input, because OpenSTA passes no
# edge through an ICG whose SE is held at 1 and would leave the gated
# flops' shift paths out of the repair.
set ::scan_enable_free 1
set ::clock_tree_built 1
read_constraints shift

set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_clock_layer-$max_routing_layer
set_wire_rc -clock -layer $cts_wire_layer
estimate_parasitics -placement
report_slack "shift mode before repair"

repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_slack "shift mode after repair"
report_checks -path_delay min -corner fast -group_path_count 5 > $build/reports/6_cts_shift_hold.rpt

write_db [stage_db 6_cts]
