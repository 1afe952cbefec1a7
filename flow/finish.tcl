source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/backend.tcl
source $::env(FLOW_DIR)/$level.backend.cfg.tcl
# a level with an ECO stage finishes from it
set routed_source 8_route
if {[info exists final_source]} {
  set routed_source $final_source
}
open_routed_stage $routed_source $final_corners
set timed 1
set failures {}

# layout checks
if {[catch {check_placement} message]} {
  lappend failures "placement: $message"
}
set violations [count_route_violations $build/9_final_drc.rpt]
if {$violations > 0} {
  lappend failures "router check: $violations violations"
}
set antennas [check_antennas -report_file $build/9_final_antenna.rpt]
if {$antennas > 0} {
  lappend failures "antennas: $antennas violations"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend failures "supply: $net grid, $message"
  }
}

save_stage 9_final
write_verilog $build/9_final.v

extract_routed 9_final
report_corners 9_final $final_corners
foreach corner $final_corners {
  puts [format "corner %s: setup %.1f, hold %.1f" $corner [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner]]
}
report_backend_stage 9_final [dict create drc $violations antennas $antennas]

foreach failure $failures {
  puts "check failed: $failure"
}
if {[llength $failures] > 0} {
  error "final checks failed"
}
