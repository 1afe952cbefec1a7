source $::env(FLOW_DIR)/common.tcl
set corner [string toupper $::env(CORNER)]
set views $::env(HANDOFF_DIR)
read_db $build/9_final.odb
read_cell_libraries $corner

# the drivers of the constraints would be counted into every arc of the model
set channel [open $::env(SDC_FILE)]
set lines [split [read $channel] "\n"]
close $channel
set sdc $views/logs/${level}_model_[string tolower $corner].sdc
set channel [open $sdc w]
puts $channel [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell}] "\n"]
close $channel

# extracted wires, and port budgets on the built tree
read_spef $build/9_final.spef
set ::clock_tree_built 1
read_sdc $sdc
source $platform/setRC.tcl
set_propagated_clock [all_clocks]

write_timing_model -library_name ${level}_[string tolower $corner] -cell_name $level $views/${level}_[string tolower $corner].lib
