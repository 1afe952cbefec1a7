source $::env(FLOW_DIR)/common.tcl
set corner [string toupper $::env(CORNER)]
set views $::env(BLOCK_VIEW_DIR)
file mkdir $views

# the placed tile by default, so that the top can start before the tile is routed
set source 5_place
if {[info exists ::env(ABSTRACT_SOURCE)]} {
  set source $::env(ABSTRACT_SOURCE)
}
set routed [expr {$source ne "5_place"}]
read_db $build/$source.odb
read_cell_libraries $corner

# the drivers of the constraints would be counted into every arc of the model
set channel [open $::env(SDC_FILE)]
set lines [split [read $channel] "\n"]
close $channel
set channel [open $views/${level}_abstract.sdc w]
puts $channel [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell}] "\n"]
close $channel

# a routed tile is timed on its extracted wires, with port budgets on its built tree
if {$routed} {
  read_spef $build/$source.spef
  set ::clock_tree_built 1
}
read_sdc $views/${level}_abstract.sdc
source $platform/setRC.tcl
if {$routed} {
  set_propagated_clock [all_clocks]
} else {
  estimate_parasitics -placement
}

write_timing_model -library_name ${level}_[string tolower $corner] -cell_name $level $views/${level}_[string tolower $corner].lib

# the tile owns M1 to M5 over its whole outline, routed or not
if {$corner eq "SS"} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  foreach layer {M1 M2 M3 M4 M5} {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] [$die xMin] [$die yMin] [$die xMax] [$die yMax]
  }
  write_abstract_lef -bloat_occupied_layers $views/$level.lef
}
