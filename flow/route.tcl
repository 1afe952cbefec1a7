source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/backend.tcl
source $::env(FLOW_DIR)/$level.backend.cfg.tcl
open_routed_stage 7_global_route $corners
set timed 1

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $build/8_route_drc.rpt -droute_end_iter 64 -verbose 1
set violations [count_route_violations $build/8_route_drc.rpt]
puts "router violations: $violations"

# the kit has no antenna rules, so this only proves the count is zero
set antennas [check_antennas -report_file $build/8_route_antenna.rpt]
puts "antenna violations: $antennas"

save_stage 8_route

# the database is written before extraction, which drops the router's patches
extract_routed 8_route
report_corners 8_route $corners
report_backend_stage 8_route [dict create drc $violations antennas $antennas]
if {$violations > 0} {
  error "detailed route leaves $violations violations"
}
