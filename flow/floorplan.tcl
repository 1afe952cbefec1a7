source $::env(FLOW_DIR)/common.tcl

read_physical_libraries
read_cell_libraries SS
read_verilog $build/synth.v
link_design $level
read_constraints

# synthesized area, counting every flop at the size of its scan twin
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set plain_flop [$db findMaster DFFHQNx1_ASAP7_75t_L]
set scan_flop [$db findMaster SDFHx1_ASAP7_75t_L]
set scan_growth [expr {double([$scan_flop getWidth] - [$plain_flop getWidth]) * [$scan_flop getHeight] / $dbu / $dbu}]
set cell_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[string match DFFHQN* [$master getName]]} {
    incr flops
  }
}
set scan_area [expr {$cell_area + $flops * $scan_growth}]
puts [format "synthesized area %.1f um2, %d flops, %.1f um2 with scan" $cell_area $flops $scan_area]

if {$level eq "mti_tile"} {
  # square tile at the starting utilization; rows and sites fill the core from its lower left corner
  set core_side [expr {sqrt($scan_area / $utilization)}]
  set side [expr {$side_offset + round(($core_side + 2 * $core_margin - $side_offset) / $side_step) * $side_step}]
  if {[info exists tile_side]} {
    set side $tile_side
  }
  set core_width [expr {floor(($side - 2 * $core_margin) / 0.054 + 1e-6) * 0.054}]
  set core_height [expr {floor(($side - 2 * $core_margin) / 0.27 + 1e-6) * 0.27}]
  set die_width $side
  set die_height $side
  set core_box [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
  puts [format "tile side %.3f um, core %.3f x %.3f um, %.1f%% utilization with scan" \
    $side $core_width $core_height [expr {100 * $scan_area / $core_width / $core_height}]]
} else {
  source $::env(FLOW_DIR)/outline.tcl
}

initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $die_width $die_height] -core_area $core_box
source $platform/openRoad/make_tracks.tcl

if {[llength $block_masters] > 0} {
  source $::env(FLOW_DIR)/macros.tcl
}

tapcell -tapcell_master $tap_cell -endcap_master $tap_cell -distance $tap_distance \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

report_stage 1_floorplan
save_stage 1_floorplan
