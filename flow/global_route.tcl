source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/backend.tcl
source $::env(FLOW_DIR)/repair_limits.tcl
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
  set ::short_edges -1
  foreach line [split $log "\n"] {
    regexp {^Total\s.*\s(\d+)\s*$} $line -> overflow
    regexp {GRT-9038\].*, (\d+) edges short of tracks} $line -> ::short_edges
  }
  if {$overflow < 0} {
    error "global route printed no congestion report"
  }
  if {$overflow > 0 && $::short_edges < 0} {
    error "global route printed no count of edges short of tracks"
  }
  return $overflow
}

set_global_routing_layer_adjustment $signal_layers $layer_adjustment
foreach {layers adjustment} [expr {[info exists layer_adjustments] ? $layer_adjustments : {}}] {
  set_global_routing_layer_adjustment $layers $adjustment
}
set overflow [route_globally -congestion_report_file $build/7_congestion.rpt]
puts "global route overflow: $overflow"

# repair on the routes, with the routes kept up to date
estimate_parasitics -global_routing
puts [format "on the routes: setup %.1f, hold %.1f" [sta::worst_slack -max] [sta::worst_slack -min]]
global_route -start_incremental
if {![info exists route_design_repair]} {
  set route_design_repair all
}
if {$route_design_repair ni {all limits}} {
  error "unknown route_design_repair $route_design_repair"
}
if {$route_design_repair eq "all"} {
  repair_design
} else {
  # only the nets that break a slew or capacitance limit on the routes are repaired, such as the
  # test_mode tree to the clock gates, which shows no violation on placement estimates
  repair_limit_violations
}
if {[info exists port_hold_on_extraction]} {
  # hold on port paths counts from a reference register's clock, and the estimate here puts the capture
  # registers up to 50 ps further behind it than extraction does, so these paths wait for the ECO stage
  set late_hold_ports [get_ports $port_hold_on_extraction]
  set_false_path -hold -from $late_hold_ports
}
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $route_hold_margin
if {[info exists port_hold_on_extraction]} {
  unset_path_exceptions -hold -from $late_hold_ports
}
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
if {![info exists route_overflow_reserve]} {
  set route_overflow_reserve 0
}
if {$overflow > 0 && $::short_edges > 0} {
  error "global route leaves $overflow tracks of overflow, $::short_edges edges short of tracks"
}
if {$overflow > $route_overflow_reserve} {
  error "global route leaves $overflow tracks of overflow"
}
if {$overflow > 0} {
  puts "global route overflow of $overflow tracks lies within the layers' reserve, every edge has free tracks"
}
