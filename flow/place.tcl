source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/scan_stitch.tcl
open_stage 4_scan
set timed 1
set block [ord::get_db_block]

set_routing_layers -signal $signal_layers -clock $clock_layers
# scan flops may be sized from here on
set_dont_use [lsearch -all -inline -not $::env(DONT_USE) SDF*]

if {$level eq "mti_top"} {
  set chain_pins [top_chain_targets $block]
  source $::env(FLOW_DIR)/broadcast.tcl
}

# a second layout of the same netlist is placed from another seed
set place_seed [expr {[info exists ::env(PLACE_SEED)] ? $::env(PLACE_SEED) : 1}]
global_placement -timing_driven -routability_driven -density $place_density -random_seed $place_seed
if {$level eq "mti_top"} {
  foreach name $repeater_flops {
    [$block findInst $name] setPlacementStatus PLACED
  }
}

# scan chains by location
set flops [scan_flops $block]
if {$level eq "mti_tile"} {
  set flops [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} $flops]
  set share [expr {int(ceil([llength $flops] / double($scan_chains)))}]
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set members [lrange $flops [expr {$chain * $share}] [expr {($chain + 1) * $share - 1}]]
    set last [link_chain $block [port_net $block scan_in\[$chain\]] [serpentine_order $members $scan_column_width]]
    drive_port $block scan_out\[$chain\] $last
    puts "scan chain $chain: [llength $members] flops"
  }
} else {
  stitch_top_chains $block $flops $chain_pins
}

estimate_parasitics -placement
source $::env(FLOW_DIR)/checks.tcl
report_stage 5_1_global_place
save_stage 5_1_global_place
write_verilog $build/5_1_global_place.v
if {[info exists ::env(FLOW_STOP)] && $::env(FLOW_STOP) eq "global_place"} {
  exit
}

repair_design
repair_timing -setup -setup_margin $setup_margin
puts [format "hold before repair: %.1f" [sta::worst_slack -min]]
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded > $build/5_place_setup.rpt
report_checks -path_delay min -group_path_count 20 > $build/5_place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/5_place_limits.rpt
report_stage 5_place
save_stage 5_place
