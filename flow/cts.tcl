source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/backend.tcl
source $::env(FLOW_DIR)/scan_stitch.tcl
source $::env(FLOW_DIR)/$level.backend.cfg.tcl
read_db $build/5_place.odb
read_corner_libraries $corners
read_constraints
set timed 1
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use [lsearch -all -inline -not $::env(DONT_USE) SDF*]

# clock wires are estimated on M5, where the tree is routed
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# every port meets a buffer of its own
buffer_ports
detailed_placement
estimate_parasitics -placement

clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root \
  -max_skew $clock_max_skew -sink_clustering_size $clock_sink_cluster
detailed_placement
estimate_parasitics -placement
report_clock_latency
report_clock_skew
puts [format "after the tree: setup %.1f, hold %.1f" [sta::worst_slack -max] [sta::worst_slack -min]]

# port budgets move to the registers' mean arrival
read_tree_constraints
estimate_parasitics -placement

# chains shift from later clock leaves to earlier ones
restitch_by_arrival [ord::get_db_block]
estimate_parasitics -placement
puts [format "budgets on the tree: setup %.1f, hold %.1f" [sta::worst_slack -max] [sta::worst_slack -min]]

repair_design
repair_timing -setup -setup_margin $tree_setup_margin
repair_timing -hold -hold_margin $tree_hold_margin
detailed_placement
check_placement

estimate_parasitics -placement
report_corners 6_cts $corners
report_backend_stage 6_cts
save_stage 6_cts
