source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/backend.tcl
source $::env(FLOW_DIR)/$level.backend.cfg.tcl
set stage $::env(STAGE)
read_db $build/$stage.odb
read_corner_libraries $corners
read_tree_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers

# wires as the stage has them: extracted, global routes or placement
if {[file exists $build/$stage.spef]} {
  foreach corner $corners {
    read_spef -corner $corner $build/$stage.spef
  }
  set wires extracted
} elseif {[string match 7_* $stage]} {
  set_global_routing_layer_adjustment $signal_layers $layer_adjustment
  foreach {layers adjustment} [expr {[info exists layer_adjustments] ? $layer_adjustments : {}}] {
    set_global_routing_layer_adjustment $layers $adjustment
  }
  global_route -allow_congestion
  estimate_parasitics -global_routing
  set wires "global routes"
} else {
  estimate_parasitics -placement
  set wires placement
}

# shortest and longest clock path inside the tile, from its view at the corner
proc tile_clock_paths {corner} {
  set channel [open $::env(BLOCK_VIEW_DIR)/mti_tile_$corner.lib]
  set text [read $channel]
  close $channel
  set paths {}
  foreach kind {min max} {
    set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\(\w+\) \{\s*values\("([0-9.]+)} $kind]
    if {![regexp $pattern $text -> value]} {
      error "clock report: no ${kind}_clock_tree_path in the $corner view of the tile"
    }
    lappend paths $value
  }
  return $paths
}

# an empty list where core_clk does not reach the pin
proc pin_arrivals {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner [get_pins $pin]}
  if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return {}
  }
  return [list $early $late]
}

proc latency_range {corner internal} {
  set options [list -corner $corner -clock core_clk]
  if {$internal} {
    lappend options -include_internal_latency
  }
  with_output_to_variable text {report_clock_latency {*}$options}
  if {![regexp {\n\s*([-0-9.]+)\s+([-0-9.]+) latency} $text -> early late]} {
    error "clock report: no latency of core_clk at $corner"
  }
  return [list $early $late]
}

# core registers by their clock pins, clock gates and the fabric clock's registers left out
set tile_pins {}
set register_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "mti_tile"} {
    lappend tile_pins "[$inst getName]/core_clk"
  } elseif {[$master isSequential] && ![$master isBlock] && [$inst findITerm GCLK] eq "NULL"} {
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin ne "NULL" && [$clock_pin getNet] ne "NULL"} {
      lappend register_pins "[$inst getName]/CLK"
    }
  }
}

set lines [list "core_clk insertion delay at $stage, on $wires, in ps" ""]
lappend lines [format "%-6s %-17s %-17s %-17s %-17s %-17s %-11s %s" corner "top registers" "all clock pins" "tile pins" "tile share" "tile registers" "top skew" "overall spread"]
foreach corner $corners {
  set top_early 1e9
  set top_late -1e9
  set counted 0
  foreach pin $register_pins {
    set arrivals [pin_arrivals $pin $corner]
    if {[llength $arrivals] == 0} {
      continue
    }
    incr counted
    lassign $arrivals early late
    set top_early [expr {min($top_early, $early)}]
    set top_late [expr {max($top_late, $late)}]
  }
  lassign [latency_range $corner 0] pin_range_early pin_range_late
  set pin_early 1e9
  set pin_late -1e9
  foreach pin $tile_pins {
    set arrivals [pin_arrivals $pin $corner]
    if {[llength $arrivals] == 0} {
      error "clock report: no core_clk arrival at $pin"
    }
    lassign $arrivals early late
    set pin_early [expr {min($pin_early, $early)}]
    set pin_late [expr {max($pin_late, $late)}]
  }
  lassign [tile_clock_paths $corner] share_early share_late
  set tile_early [expr {$pin_early + $share_early}]
  set tile_late [expr {$pin_late + $share_late}]
  with_output_to_variable skew_text {report_clock_skew -corner $corner -clock core_clk}
  set skew ""
  regexp {([-0-9.]+) setup skew} $skew_text -> skew
  set spread [expr {max($top_late, $tile_late) - min($top_early, $tile_early)}]
  lappend lines [format "%-6s %7.1f to %6.1f %7.1f to %6.1f %7.1f to %6.1f %7.1f to %6.1f %7.1f to %6.1f %-11s %.1f" $corner \
    $top_early $top_late $pin_range_early $pin_range_late $pin_early $pin_late $share_early $share_late $tile_early $tile_late $skew $spread]
}
lappend lines "" "Top registers are the $counted core registers, early and late arrival. All clock pins adds the clock gates, SRAMs and tiles" \
  "as the clock latency report gives them. The tile share is the shortest and longest clock path of the tile's view at the slew of" \
  "its fastest table entry, and top skew the largest setup skew between registers joined by a path, uncertainty included."
set channel [open $build/${stage}_insertion.rpt w]
puts $channel [join $lines "\n"]
close $channel
puts [join $lines "\n"]
