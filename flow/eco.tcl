source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/backend.tcl
source $::env(FLOW_DIR)/repair_limits.tcl
source $::env(FLOW_DIR)/$level.backend.cfg.tcl
open_routed_stage 8_route $corners
foreach corner $corners {
  read_spef -corner $corner $build/8_route.spef
}
set timed 1
set block [ord::get_db_block]

# the rows are filled, so fill and decap make way for new cells first
remove_fillers
global_route -start_incremental

# an input port that meets logic without a buffer gets one
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set bare 0
  foreach iterm [$net getITerms] {
    if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set bare 1
    }
  }
  if {$bare} {
    set name [string map {[ _ ] _} [$bterm getName]]
    insert_buffer -buffer_cell $eco_port_buffer -net [$net getName] -buffer_name eco_${name}_buf -net_name eco_${name}
    puts "eco: buffered input [$bterm getName]"
  }
}

# slew and capacitance on the extracted wires, then setup and hold
repair_limit_violations
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin
# hold buffers on the fetch return inputs take setup slack that the first pass left, so setup is
# repaired once more around them
repair_timing -setup -setup_margin $eco_setup_margin
detailed_placement
check_placement
global_route -end_incremental -allow_congestion

filler_placement [lmap name $fill_cells {format %s_ASAP7_75t_* $name}]
global_connect
check_placement

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $build/8_eco_drc.rpt -droute_end_iter 64 -verbose 1
set violations [count_route_violations $build/8_eco_drc.rpt]
puts "router violations: $violations"
set antennas [check_antennas -report_file $build/8_eco_antenna.rpt]

save_stage 8_eco
extract_routed 8_eco
report_corners 8_eco $corners
report_backend_stage 8_eco [dict create drc $violations antennas $antennas]
if {$violations > 0} {
  error "the routes after the ECO leave $violations violations"
}
