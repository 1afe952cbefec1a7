# repair and reports behind the clock tree time setup at the slow corner and hold at the fast one
proc read_corner_libraries {corners} {
  define_corners {*}$corners
  foreach corner $corners {
    foreach vt $::vt_list {
      foreach group {AO INVBUF OA SEQ SIMPLE} {
        set files [lsort [glob $::platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_[string toupper $corner]_nldm_*]]
        read_liberty -corner $corner [lindex $files 0]
      }
    }
  }
}

# the port budgets count from the registers' mean clock arrival once the tree stands
proc read_tree_constraints {} {
  set ::clock_tree_built 1
  read_constraints
  set_wire_rc -clock -layer M5
  set_propagated_clock [all_clocks]
}

proc open_routed_stage {name corners} {
  read_db $::build/$name.odb
  read_corner_libraries $corners
  read_tree_constraints
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
  set_dont_use [lsearch -all -inline -not $::env(DONT_USE) SDF*]
}

proc report_corners {name corners} {
  foreach corner $corners {
    report_checks -corner $corner -path_delay max -group_path_count 10 -format full_clock_expanded > $::build/${name}_setup_$corner.rpt
    report_checks -corner $corner -path_delay min -group_path_count 10 -format full_clock_expanded > $::build/${name}_hold_$corner.rpt
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $::build/${name}_limits.rpt
  set channel [open $::build/${name}_clock.rpt w]
  foreach corner $corners {
    with_output_to_variable latency {report_clock_latency -corner $corner}
    with_output_to_variable skew {report_clock_skew -corner $corner}
    puts $channel "corner $corner\n$latency\n$skew"
    puts "corner $corner\n$latency\n$skew"
  }
  close $channel
}

# figures as at placement, without taps, fillers and decaps, and with what routing adds
proc report_backend_stage {name {extra {}}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cells 0
  set slvt 0
  set cell_area 0.0
  set scan_flops 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isCore]} {
      continue
    }
    set master_name [$master getName]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master_name]} {
      continue
    }
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_SL $master_name]} {
      incr slvt
    }
    if {[string match SDF* $master_name]} {
      incr scan_flops
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set figures [dict create stage $name cells $cells cell_area [format %.1f $cell_area] \
    utilization [format %.1f [expr {100.0 * $cell_area / $core_area}]] \
    slvt_pct [format %.1f [expr {$cells ? 100.0 * $slvt / $cells : 0}]] scan_flops $scan_flops \
    wns [format %.1f [sta::worst_slack -max]] tns [format %.1f [sta::total_negative_slack -max]] \
    hold [format %.1f [sta::worst_slack -min]]]
  set figures [dict merge $figures $extra]
  set channel [open $::build/$name.figures w]
  dict for {key value} $figures {
    puts $channel "$key $value"
  }
  close $channel
  puts "figures $name: $figures"
}

# the router's rule check, run afresh on the wires as they stand
proc count_route_violations {report} {
  file delete $report
  drt::check_drc -output_file $report
  if {![file exists $report]} {
    error "the rule check wrote no report"
  }
  set channel [open $report]
  set count [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
  return $count
}

proc extract_routed {name} {
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $::build/$name.spef
  read_spef $::build/$name.spef
}
