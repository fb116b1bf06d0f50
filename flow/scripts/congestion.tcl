# ---------------------------------------------------------------------------
# congestion.tcl : global-route congestion picture, drawn by OpenROAD
# ---------------------------------------------------------------------------
# OpenROAD reads the DEF, which holds no routes, so it routes the placement
# again with the flow's layer adjustments before it draws the heat map.
source [file dirname [info script]]/../settings.tcl

read_lef $tech_lef
read_lef $cell_lef
read_lef $pad_lef
read_lef $sram_lef
read_def $::env(PICTURE_DEF)

foreach {layer share} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $share
}
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -allow_congestion

save_image -resolution $::env(PICTURE_RESOLUTION) \
  -display_option [list "Heat Maps/Routing Congestion" true] \
  -display_option [list "Nets/Signal" false] \
  -display_option [list "Nets/Clock" false] \
  -display_option [list "Nets/Power" false] \
  -display_option [list "Nets/Ground" false] \
  $::env(PICTURE_PNG)
