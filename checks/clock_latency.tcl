source checks/flat_design.tcl

# insertion delay and skew belong to the tree at the corner, so they are measured without the
# on-chip variation derates of the constraints
unset_timing_derate

set limit $::env(LATENCY_LIMIT_PS)
set skew_limit $::env(SKEW_LIMIT_PS)

# a level whose clock pin reaches registers directly has no tree yet
set untreed {}
set level_pins [list mti_top [get_nets -of_objects [get_ports core_clk]]]
foreach tile $tiles {
  set name [get_full_name $tile]
  lappend level_pins $name [get_nets [string map {[ \\[ ] \\]} $name]/core_clk]
}
foreach {level net} $level_pins {
  set direct 0
  foreach pin [get_pins -of_objects $net] {
    if {[get_property $pin is_register_clock]} {
      incr direct
    }
  }
  if {$direct > 0} {
    lappend untreed "$level ($direct flops on its clock pin)"
  }
}

# rising-edge arrival at every flop's clock pin
set arrivals {}
foreach pin [all_registers -clock core_clk -rise_clock core_clk -clock_pins] {
  if {![string match {*DFF*} [get_property [$pin instance] ref_name]] && ![string match {SDF*} [get_property [$pin instance] ref_name]]} {
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq ""} {
    error "no clock arrival at [get_full_name $pin]"
  }
  lappend arrivals [list $arrival [get_full_name $pin]]
}
if {[llength $arrivals] == 0} {
  error "no flop on core_clk"
}
set arrivals [lsort -real -index 0 $arrivals]
lassign [lindex $arrivals 0] earliest earliest_pin
lassign [lindex $arrivals end] latest latest_pin
set skew [expr {$latest - $earliest}]

report_clock_latency -clocks core_clk -digits 1
puts "earliest flop: $earliest_pin at [format %.1f $earliest] ps"
puts "latest flop: $latest_pin at [format %.1f $latest] ps"

set verdict PASS
set notes {}
if {$latest > $limit} {
  set verdict FAIL
}
if {$skew > $skew_limit} {
  set verdict FAIL
}
if {[llength $untreed]} {
  set verdict FAIL
  set shown [join [lrange $untreed 0 1] {, }]
  if {[llength $untreed] > 2} {
    append shown " and [expr {[llength $untreed] - 2}] tiles more"
  }
  lappend notes "no clock tree at $shown"
}
if {[llength $parasitics] < 2} {
  lappend notes "parasitics of [expr {[llength $parasitics] ? [join $parasitics] : {no level}}] only"
}
set line [format "%s clock_latency: %s insertion %.1f ps (limit %g), skew %.1f ps (limit %g) over %d flops" \
  $verdict $corner $latest $limit $skew $skew_limit [llength $arrivals]]
if {[llength $notes]} {
  append line ", [join $notes {, }]"
}
puts $line
