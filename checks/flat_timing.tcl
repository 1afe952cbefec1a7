source checks/flat_design.tcl

set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
set total [sta::total_negative_slack -max]
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded
report_checks -path_delay min -group_path_count 5

# setup is judged at the slow corner, hold at both
set verdict PASS
if {$corner eq "SS" && $setup < 0} {
  set verdict FAIL
}
if {$hold < 0} {
  set verdict FAIL
}
if {[llength $parasitics] < 2} {
  set verdict FAIL
}
puts [format "%s flat_timing: %s %s setup %.1f ps (total %.1f ps), hold %.1f ps, parasitics of %s" \
  $verdict $::env(MODE) $corner $setup $total $hold [expr {[llength $parasitics] ? [join $parasitics { and }] : {no level}}]]
