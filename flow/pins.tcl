source $::env(FLOW_DIR)/common.tcl
open_stage 2_pdn

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]

if {$level eq "mti_tile"} {
  # clock in the middle of the edge that faces the band
  place_pin -pin_name core_clk -layer $pin_layer_vertical \
    -location [list [expr {$die_width / 2}] $die_height] -force_to_die_boundary

  # the rest on that edge and the halves of the side edges next to it
  set half [expr {$die_height / 2}]
  place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
    -exclude bottom:* -exclude left:0-$half -exclude right:0-$half
} else {
  source $::env(FLOW_DIR)/pins_top.tcl
}

report_stage 3_pins
save_stage 3_pins
