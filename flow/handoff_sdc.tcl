source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/backend.tcl
source $::env(FLOW_DIR)/$level.backend.cfg.tcl
set views $::env(HANDOFF_DIR)
set mode $::env(MODE)
read_db $build/9_final.odb

# the port budgets resolve to one reference register for every corner, so all three are loaded
read_corner_libraries {ss tt ff}
read_spef $build/9_final.spef
set ::clock_tree_built 1
foreach sdc [split $::env(MODE_SDC)] {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $views/${level}_$mode.sdc

# the written driving cells name the library of the first corner, which a session at another corner
# lacks, so they name the cell alone
set channel [open $views/${level}_$mode.sdc]
set text [read $channel]
close $channel
regsub -all -line {^(set_driving_cell) -library \S+} $text {\1} text
set channel [open $views/${level}_$mode.sdc w]
puts -nonewline $channel $text
close $channel
