# Pictures of the south band (pass-through columns and wires): layout and
# global-route congestion
# Usage: LAYOUT_DB=... BAND_IMAGE=....png BAND_CONGESTION=....png openroad -exit band_image.tcl

read_db $::env(LAYOUT_DB)

# The congestion map needs the global router's grid in this session
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -allow_congestion -congestion_iterations 5

set band {0 0 204.444 34}
gui::show {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  save_image -area $band -width 1600 $::env(BAND_IMAGE)

  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Heat Maps/Routing Congestion" visible true
  save_image -area $band -width 1600 $::env(BAND_CONGESTION)
  exit
} false
