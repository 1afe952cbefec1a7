source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/backend.tcl
source $::env(FLOW_DIR)/$level.backend.cfg.tcl
open_routed_stage 6_cts $corners
set timed 1

proc route_globally {args} {
  utl::redirectStringBegin
  set failed [catch {global_route -allow_congestion -verbose {*}$args} message]
  set log [utl::redirectStringEnd]
  puts -nonewline $log
  if {$failed} {
    error $message
  }
  set overflow -1
  foreach line [split $log "\n"] {
    regexp {^Total\s.*\s(\d+)\s*$} $line -> overflow
  }
  if {$overflow < 0} {
    error "global route printed no congestion report"
  }
  return $overflow
}

set_global_routing_layer_adjustment $signal_layers $layer_adjustment
set overflow [route_globally -congestion_report_file $build/7_congestion.rpt]
puts "global route overflow: $overflow"

# repair on the routes, with the routes kept up to date
estimate_parasitics -global_routing
puts [format "on the routes: setup %.1f, hold %.1f" [sta::worst_slack -max] [sta::worst_slack -min]]
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $route_hold_margin
detailed_placement
global_route -end_incremental -allow_congestion
check_placement

# rows are filled now, so that the router sees every cell
filler_placement [lmap name $fill_cells {format %s_ASAP7_75t_* $name}]
global_connect
check_placement

set overflow [route_globally -congestion_report_file $build/7_congestion.rpt]
puts "global route overflow after repair: $overflow"
estimate_parasitics -global_routing
report_corners 7_global_route $corners
report_backend_stage 7_global_route [dict create overflow $overflow]
save_stage 7_global_route
if {$overflow > 0} {
  error "global route leaves $overflow tracks of overflow"
}
