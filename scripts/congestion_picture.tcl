# ------------------------------------------------------------------
# congestion_picture.tcl : global-route congestion map of a database
# ------------------------------------------------------------------
# Run with: QT_QPA_PLATFORM=offscreen openroad -exit scripts/congestion_picture.tcl
# ODB names a placed or routed database and PNG the picture. Global
# routing is run again with the route stage's layer adjustments.

source $::env(PROJECT_ROOT)/flow/settings.tcl
read_db $::env(ODB)

set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_clock_layer-$max_routing_layer
foreach {layer adjustment} $route_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion

gui::set_display_controls "Heat Maps/Routing Congestion" visible true
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/*" visible false
save_image -width 1400 $::env(PNG)
