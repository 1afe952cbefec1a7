source checks/flat_design.tcl

# insertion delay and skew are measured with the on-chip variation derates of the constraints: the
# insertion is the latest late arrival at a flop, the skew that arrival less the earliest early
# arrival at a flop, less the pessimism of the clock path that the two flops share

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

# rising-edge arrivals at every flop's clock pin, late and early
set late {}
set early {}
foreach pin [all_registers -clock core_clk -rise_clock core_clk -clock_pins] {
  if {![string match {*DFF*} [get_property [$pin instance] ref_name]] && ![string match {SDF*} [get_property [$pin instance] ref_name]]} {
    continue
  }
  set max_arrival [get_property $pin arrival_max_rise]
  set min_arrival [get_property $pin arrival_min_rise]
  if {$max_arrival eq "" || $min_arrival eq ""} {
    error "no clock arrival at [get_full_name $pin]"
  }
  lappend late [list $max_arrival $pin]
  lappend early [list $min_arrival $pin]
}
if {[llength $late] == 0} {
  error "no flop on core_clk"
}
lassign [lindex [lsort -real -index 0 $late] end] latest latest_pin
lassign [lindex [lsort -real -index 0 $early] 0] earliest earliest_pin

# the clock path that two flops share ends at the last driver that both clock pins trace back to.
# its late less its early arrival is pessimism that no real edge has, since one edge cannot be late
# and early on one wire, and it is taken off the skew. the edge there is the flop's rising edge, or
# its falling edge behind an odd number of inverters
proc clock_path {pin} {
  set path {}
  for {set step 0} {$step < 200} {incr step} {
    set drivers [sta::net_driver_pins [get_nets -of_objects $pin]]
    if {[llength $drivers] != 1} {
      error "the clock net at [get_full_name $pin] has [llength $drivers] drivers"
    }
    set driver [lindex $drivers 0]
    if {[llength [get_ports -quiet [get_full_name $driver]]]} {
      return $path
    }
    set cell [$driver instance]
    set ref [get_property $cell ref_name]
    lappend path [list [get_full_name $driver] $ref]
    set inputs [get_pins -of_objects $cell -filter "direction == input"]
    if {[llength $inputs] > 1} {
      set inputs [get_pins -of_objects $cell -filter "direction == input && lib_pin_name == CLK"]
    }
    if {[llength $inputs] != 1} {
      error "no clock input on [get_full_name $cell] ($ref) in the clock path of [get_full_name $pin]"
    }
    set pin [lindex $inputs 0]
  }
  error "the clock path at [get_full_name $pin] is longer than 200 cells"
}
set latest_path [lreverse [clock_path $latest_pin]]
set earliest_path [lreverse [clock_path $earliest_pin]]
set shared 0
while {$shared < [llength $latest_path] && $shared < [llength $earliest_path]
       && [lindex $latest_path $shared 0] eq [lindex $earliest_path $shared 0]} {
  incr shared
}
set crpr 0.0
set branch "the clock port"
if {$shared > 0} {
  set branch [lindex $latest_path [expr {$shared - 1}] 0]
  set inversions 0
  foreach entry [lrange $latest_path $shared end] {
    if {[string match {INV*} [lindex $entry 1]]} {
      incr inversions
    }
  }
  set edge [expr {$inversions % 2 ? "fall" : "rise"}]
  set branch_late [get_property [get_pins $branch] arrival_max_$edge]
  set branch_early [get_property [get_pins $branch] arrival_min_$edge]
  if {$branch_late eq "" || $branch_early eq ""} {
    error "no $edge arrival at $branch"
  }
  set crpr [expr {$branch_late - $branch_early}]
}
set skew [expr {$latest - $earliest - $crpr}]
set latest_pin [get_full_name $latest_pin]
set earliest_pin [get_full_name $earliest_pin]

report_clock_latency -clocks core_clk -digits 1
puts "latest late arrival: $latest_pin at [format %.1f $latest] ps"
puts "earliest early arrival: $earliest_pin at [format %.1f $earliest] ps"
puts "shared clock path ends at $branch, pessimism [format %.1f $crpr] ps"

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
set line [format "%s clock_latency: %s with OCV insertion %.1f ps (limit %g), skew %.1f ps (limit %g, shared path pessimism %.1f ps removed) over %d flops" \
  $verdict $corner $latest $limit $skew $skew_limit $crpr [llength $late]]
if {[llength $notes]} {
  append line ", [join $notes {, }]"
}
puts $line
