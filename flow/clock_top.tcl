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
set_wire_rc -clock -layer M5
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_y0 [expr {double([[$block getCoreArea] yMin]) / $dbu}]

# every port meets a buffer of its own
buffer_ports

# tile rows and columns, the channel over row 3 and the band
set tiles {}
set tile_pin_x {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "mti_tile"} {
    lappend tiles $inst
    set pin_box [[$inst findITerm core_clk] getBBox]
    lappend tile_pin_x [expr {round(([$pin_box xMin] + [$pin_box xMax]) / 2.0) / double($dbu)}]
  }
}
set row3_y1 0
set row2_y0 1e9
set band_y0 0
set band_y1 1e9
set row3_x1 0
set column_x0 1e9
foreach tile $tiles {
  set box [$tile getBBox]
  if {[$tile getOrient] eq "MX"} {
    set band_y1 [expr {min($band_y1, double([$box yMin]) / $dbu)}]
  } else {
    set band_y0 [expr {max($band_y0, double([$box yMax]) / $dbu)}]
  }
}
set row3_y0 [expr {[tcl::mathfunc::min {*}[lmap tile $tiles {[$tile getBBox] yMin}]] / double($dbu)}]
foreach tile $tiles {
  set box [$tile getBBox]
  if {[$box yMin] == round($row3_y0 * $dbu)} {
    set row3_y1 [expr {max($row3_y1, double([$box yMax]) / $dbu)}]
    set row3_x1 [expr {max($row3_x1, double([$box xMax]) / $dbu)}]
  } else {
    set row2_y0 [expr {min($row2_y0, double([$box yMin]) / $dbu)}]
  }
}
foreach tile $tiles {
  set x0 [expr {double([[$tile getBBox] xMin]) / $dbu}]
  if {$x0 > $row3_x1} {
    set column_x0 [expr {min($column_x0, $x0)}]
  }
}
set columns [lsort -real -unique $tile_pin_x]
set trunk_x [expr {($row3_x1 + $column_x0) / 2}]
set channel_y [expr {($row3_y1 + $row2_y0) / 2}]
set band_middle [expr {($band_y0 + $band_y1) / 2}]
puts [format "clock: trunk at x %.2f, crossing at y %.2f, band %.2f to %.2f, %d columns" \
  $trunk_x $channel_y $band_y0 $band_y1 [llength $columns]]

# a buffer that stands on a macro moves to the nearest edge of its halo
proc clear_of_macros {x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set margin [expr {$::macro_halo + 1.0}]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set x0 [expr {double([$box xMin]) / $dbu - $margin}]
    set x1 [expr {double([$box xMax]) / $dbu + $margin}]
    set y0 [expr {double([$box yMin]) / $dbu - $margin}]
    set y1 [expr {double([$box yMax]) / $dbu + $margin}]
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      set moves [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
        [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
      lassign [lindex [lsort -real -index 0 $moves] 0] distance x y
    }
  }
  return [list $x $y]
}

proc clock_buffer {name cell x y input_net} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $cell]
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_out]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $net
  lassign [clear_of_macros $x $y] x y
  $inst setLocation [expr {round($x * $dbu) - [$master getWidth] / 2}] [expr {round($y * $dbu) - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  lappend ::trunk_cells $inst
  return $net
}

# buffers at even steps along a path of points, the last on its end
proc buffer_path {prefix input_net points} {
  set length 0.0
  foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
    set length [expr {$length + abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
  }
  set steps [expr {max(1, int(ceil($length / $::trunk_spacing)))}]
  set net $input_net
  for {set step 1} {$step <= $steps} {incr step} {
    set left [expr {$length * $step / $steps}]
    foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
      set leg [expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
      if {$left <= $leg + 1e-6} {
        set share [expr {$leg > 0 ? $left / $leg : 0}]
        set x [expr {[lindex $from 0] + $share * ([lindex $to 0] - [lindex $from 0])}]
        set y [expr {[lindex $from 1] + $share * ([lindex $to 1] - [lindex $from 1])}]
        break
      }
      set left [expr {$left - $leg}]
    }
    set net [clock_buffer ${prefix}_$step $::trunk_cell $x $y $net]
    lappend ::trunk_nets $net
  }
  return $net
}

# sram clock pins stay off the tree until the registers have theirs
set clock_net [[$block findBTerm core_clk] getNet]
set sram_pins {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] getName] in $macro_masters} {
    lappend sram_pins [list [$iterm getInst] [$iterm getMTerm]]
    $iterm disconnect
  }
}

# trunk from the pin along the south edge and up the channel east of row 3
set trunk_cells {}
set trunk_nets [list $clock_net]
set sinks [$clock_net getITerms]
set pin_box [lindex [[lindex [[$block findBTerm core_clk] getBPins] 0] getBoxes] 0]
set root_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu - 2.0}]
set south_y [expr {$core_y0 + 1.0}]
set root_net [clock_buffer clk_trunk_0 $trunk_cell $root_x $south_y $clock_net]
lappend trunk_nets $root_net
set crossing_net [buffer_path clk_trunk $root_net \
  [list [list $root_x $south_y] [list $trunk_x $south_y] [list $trunk_x $channel_y]]]

# h-tree along the band, one drop a column
set half [expr {[llength $columns] / 2}]
set west_columns [lrange $columns 0 [expr {$half - 1}]]
set east_columns [lrange $columns $half end]
set centre_x [expr {([lindex $columns 0] + [lindex $columns end]) / 2}]
set h_root_net [buffer_path clk_band $crossing_net \
  [list [list $trunk_x $channel_y] [list $trunk_x $band_y0] [list $centre_x $band_middle]]]
set drops [dict create]
foreach side {west east} side_columns [list $west_columns $east_columns] {
  set side_x [expr {([lindex $side_columns 0] + [lindex $side_columns end]) / 2}]
  set side_net [clock_buffer clk_band_$side $trunk_cell $side_x $band_middle $h_root_net]
  lappend trunk_nets $side_net
  foreach x $side_columns {
    dict set drops column_[lsearch -exact $columns $x] [list $side_net $x $band_middle]
  }
}

# row 3 from the crossing, one drop for each pair of its tiles
set row3_columns [lsort -real [lmap tile $tiles {
  if {[[$tile getBBox] yMin] != round($row3_y0 * $dbu)} continue
  set box [[$tile findITerm core_clk] getBBox]
  expr {round(([$box xMin] + [$box xMax]) / 2.0) / double($dbu)}
}]]
set row3_centre [expr {([lindex $row3_columns 0] + [lindex $row3_columns end]) / 2}]
set row3_net [buffer_path clk_row3 $crossing_net [list [list $trunk_x $channel_y] [list $row3_centre $channel_y]]]
set row3_drops {}
foreach {first second} $row3_columns {
  set x [expr {$second eq "" ? $first : ($first + $second) / 2}]
  dict set drops row3_[llength $row3_drops] [list $row3_net $x $channel_y]
  lappend row3_drops $x
}

# sinks by region: south of the crossing to row 3 or the annex, the rest to the nearest column
proc nearest {values x} {
  set best 0
  set index 0
  foreach value $values {
    if {abs($value - $x) < abs([lindex $values $best] - $x)} {
      set best $index
    }
    incr index
  }
  return $best
}
proc drop_of {x y} {
  if {$y < $::channel_y && $x > $::trunk_x} {
    return annex
  } elseif {$y < $::channel_y} {
    return row3_[nearest $::row3_drops $x]
  }
  return column_[nearest $::columns $x]
}

proc pin_location {iterm} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    set box [$iterm getBBox]
  } else {
    set box [$inst getBBox]
  }
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

set groups [dict create]
foreach iterm $sinks {
  lassign [pin_location $iterm] x y
  set drop [drop_of $x $y]
  set group [expr {[[[$iterm getInst] getMaster] isBlock] ? "tiles_$drop" : $drop}]
  dict lappend groups $group [list $iterm $x $y]
}

# a clock gate whose registers lie under several drops is copied into each, with the same enables, so
# that no gated tree crosses the die. the one gate of the hit tree's capture registers reached every tile.
set gate_copies 0
foreach {group members} $groups {
  foreach sink $members {
    set gate [[lindex $sink 0] getInst]
    set gate_out [$gate findITerm GCLK]
    if {$gate_out eq "NULL" || [$gate_out getNet] eq "NULL"} {
      continue
    }
    set loads [dict create]
    foreach load [[$gate_out getNet] getITerms] {
      if {[$load isInputSignal]} {
        dict lappend loads [drop_of {*}[pin_location $load]] $load
      }
    }
    if {[dict size $loads] < 2} {
      continue
    }
    set master [$gate getMaster]
    foreach {drop drop_loads} $loads {
      if {$drop eq $group} {
        continue
      }
      set copy [odb::dbInst_create $block $master [$gate getName]_$drop]
      foreach pin [$gate getITerms] {
        set name [[$pin getMTerm] getName]
        if {[$pin isInputSignal] && $name ne "CLK" && [$pin getNet] ne "NULL"} {
          [$copy findITerm $name] connect [$pin getNet]
        }
      }
      set net [odb::dbNet_create $block [$gate getName]_${drop}_gclk]
      $net setSigType CLOCK
      [$copy findITerm GCLK] connect $net
      set sum_x 0.0
      set sum_y 0.0
      foreach load $drop_loads {
        lassign [pin_location $load] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        $load disconnect
        $load connect $net
      }
      set x [expr {$sum_x / [llength $drop_loads]}]
      set y [expr {$sum_y / [llength $drop_loads]}]
      $copy setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
      $copy setPlacementStatus PLACED
      dict lappend groups $drop [list [$copy findITerm CLK] $x $y]
      incr gate_copies
    }
  }
}
puts "clock: $gate_copies copies of clock gates"

if {[dict exists $groups annex]} {
  set annex [dict get $groups annex]
  set annex_x [expr {[tcl::mathop::+ {*}[lmap sink $annex {lindex $sink 1}]] / [llength $annex]}]
  set annex_y [expr {[tcl::mathop::+ {*}[lmap sink $annex {lindex $sink 2}]] / [llength $annex]}]
  dict set drops annex [list $crossing_net $annex_x $annex_y]
}

# each drop has a tap for its registers and one for its tiles, which the tree builder leaves alone.
# the tiles are then clocked ahead of the registers by their own insertion delay.
set taps [dict create]
dict for {group members} $groups {
  lassign [dict get $drops [regsub {^tiles_} $group {}]] source x y
  set net [clock_buffer clk_tap_$group $tap_cell $x $y $source]
  dict set taps $group $net
  foreach sink $members {
    set iterm [lindex $sink 0]
    $iterm disconnect
    $iterm connect $net
  }
  puts [format "clock: tap %s drives %d sinks" $group [llength $members]]
}

# the hand-built part keeps its cells
global_connect
detailed_placement
foreach inst $trunk_cells {
  $inst setPlacementStatus FIRM
}
set_dont_touch [get_cells [lsearch -all -inline -not [lmap inst $trunk_cells {$inst getName}] clk_tap_*]]
puts "clock: [llength $trunk_cells] trunk, h-tree and tap buffers"

# trees behind the clock gates first, so that the trees below the taps see their delay as the gates'
# insertion. built the other way round, every gated register came one gated tree late.
set tree_nets {}
dict for {group net} $taps {
  if {![string match tiles_* $group]} {
    lappend tree_nets $net
  }
}
set gated {}
foreach net $tree_nets {
  foreach iterm [$net getITerms] {
    set gate_out [[$iterm getInst] findITerm GCLK]
    if {$gate_out ne "NULL" && [$gate_out getNet] ne "NULL"} {
      lappend gated [[$gate_out getNet] getName]
    }
  }
}
puts "clock: trees on [llength $gated] gated nets and fabric_clk, then on [llength $tree_nets] taps"
clock_tree_synthesis -clk_nets [concat $gated [list [[[$block findBTerm fabric_clk] getNet] getName]]] \
  -buf_list $clock_buffers -root_buf $clock_root -max_skew $clock_max_skew -sink_clustering_size $clock_sink_cluster
clock_tree_synthesis -clk_nets [lmap net $tree_nets {$net getName}] \
  -buf_list $clock_buffers -root_buf $clock_root -max_skew $clock_max_skew -sink_clustering_size $clock_sink_cluster
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# registers and tile clock pins below a clock net, through buffers and clock gates
proc clock_sinks {net} {
  set registers {}
  set blocks {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set gate_out [$inst findITerm GCLK]
      if {$gate_out ne "NULL"} {
        if {[$gate_out getNet] ne "NULL"} {
          lappend pending [$gate_out getNet]
        }
      } elseif {[$master isBlock]} {
        lappend blocks "[$inst getName]/[[$iterm getMTerm] getName]"
      } elseif {[$master isSequential]} {
        lappend registers "[$inst getName]/[[$iterm getMTerm] getName]"
      } else {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend pending [$out getNet]
          }
        }
      }
    }
  }
  return [list $registers $blocks]
}

proc mean_arrival {pins} {
  if {[llength $pins] == 0} {
    return ""
  }
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property [get_pins $pin] arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# the tiles' own insertion delay, halfway between the shortest and longest clock paths of their view
proc block_insertion {block corner} {
  set channel [open $::env(BLOCK_VIEW_DIR)/${block}_$corner.lib]
  set text [read $channel]
  close $channel
  set total 0.0
  foreach kind {min max} {
    set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\(\w+\) \{\s*values\("([0-9.]+)} $kind]
    if {![regexp $pattern $text -> value]} {
      error "clock: no ${kind}_clock_tree_path in the $corner view of $block"
    }
    set total [expr {$total + $value}]
  }
  return [expr {$total / 2}]
}
set tile_insertion [block_insertion mti_tile ss]
puts [format "clock: tile insertion %.1f ps at ss" $tile_insertion]

# taps that come early get delay buffers ahead of them, registers and tile registers alike
proc tap_arrivals {taps} {
  set arrivals [dict create]
  dict for {group net} $taps {
    lassign [clock_sinks $net] registers blocks
    if {[llength $registers] > 0} {
      dict set arrivals $group [list [mean_arrival $registers] [llength $registers]]
    } else {
      dict set arrivals $group [list [expr {[mean_arrival $blocks] + $::tile_insertion}] [llength $blocks]]
    }
  }
  return $arrivals
}

proc balance_targets {arrivals target} {
  set shortfalls [dict create]
  dict for {group figures} $arrivals {
    lassign $figures arrival count
    dict set shortfalls $group [expr {$target - $arrival}]
    puts [format "clock: tap %-16s %5d sinks, registers at %6.1f ps, %5.1f ps early" $group $count $arrival [expr {$target - $arrival}]]
  }
  return $shortfalls
}

foreach inst $trunk_cells {
  lassign [$inst getLocation] x y
  puts [format "clock: %-24s at (%6.1f, %6.1f) um, output at %6.1f ps" [$inst getName] [expr {double($x) / $dbu}] \
    [expr {double($y) / $dbu}] [get_property [get_pins [$inst getName]/Y] arrival_max_rise]]
}

# the first round adds one buffer to each early tap and measures it, the later rounds the rest, all
# towards the latest tap as it stood before
set stage_delay $balance_stage_delay
set balance_cells {}
set arrivals [tap_arrivals $taps]
set target [tcl::mathfunc::max {*}[lmap {group figures} $arrivals {lindex $figures 0}]]
for {set round 0} {$round < 4} {incr round} {
  set added {}
  dict for {group shortfall} [balance_targets $arrivals $target] {
    if {$round == 0} {
      set count [expr {$shortfall > $stage_delay / 2 ? 1 : 0}]
    } else {
      set count [expr {max(0, int(round($shortfall / $stage_delay)))}]
    }
    set tap [$block findInst clk_tap_$group]
    lassign [$tap getLocation] x y
    set tap_input [$tap findITerm A]
    set net [$tap_input getNet]
    if {$count > 0} {
      $tap_input disconnect
    }
    for {set index 0} {$index < $count} {incr index} {
      set name clk_balance_[llength $balance_cells]
      set net [clock_buffer $name $balance_cell [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $net]
      lappend balance_cells $name
      lappend added $name
    }
    if {$count > 0} {
      $tap_input connect $net
    }
  }
  if {[llength $added] == 0} {
    break
  }
  estimate_parasitics -placement
  set total 0.0
  foreach name $added {
    set total [expr {$total + [get_property [get_pins $name/Y] arrival_max_rise] - [get_property [get_pins $name/A] arrival_max_rise]}]
  }
  set stage_delay [expr {$total / [llength $added]}]
  puts [format "clock: round %d added %d delay buffers of %.1f ps" $round [llength $added] $stage_delay]
  set arrivals [tap_arrivals $taps]
}
balance_targets $arrivals $target
set_dont_touch [get_cells [concat $balance_cells [lmap {group net} $taps {format clk_tap_%s $group}]]]
set_dont_touch [get_nets [lmap net [lrange $trunk_nets 1 end] {$net getName}]]

# srams hang on the register tree beside the nearest free-running register, one pin to a leaf. the four
# record files on one leaf net came 160 ps after the registers.
set free_nets {}
set pending $tree_nets
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  lappend free_nets $net
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && [regexp {^(BUF|CKINV|INV)} [$master getName]]} {
      foreach out [[$iterm getInst] getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend pending [$out getNet]
        }
      }
    }
  }
}
set registers {}
foreach net $free_nets {
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && [$master isSequential] && ![$master isBlock] \
        && [[$iterm getInst] findITerm GCLK] eq "NULL"} {
      set box [[$iterm getInst] getBBox]
      lappend registers [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $net]
    }
  }
}
set used_nets {}
foreach pin $sram_pins {
  lassign $pin inst mterm
  set iterm [$inst getITerm $mterm]
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance 1e18
  foreach register $registers {
    if {[lindex $register 2] in $used_nets} {
      continue
    }
    set distance [expr {abs([lindex $register 0] - $x) + abs([lindex $register 1] - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best [lindex $register 2]
    }
  }
  if {$best eq ""} {
    error "clock: no register on the tree near [$inst getName]"
  }

  # the pin takes a buffer of its own beside it, in parallel with the register's leaf buffer. hung on
  # the leaf net itself, a pin 36 um away raised the leaf's clock slew at TT to 74 ps against the
  # sign-off's 60
  set leaf_buffer "NULL"
  foreach leaf_iterm [$best getITerms] {
    if {[$leaf_iterm isOutputSignal]} {
      set leaf_buffer [$leaf_iterm getInst]
    }
  }
  if {$leaf_buffer eq "NULL"} {
    error "clock: the leaf net [$best getName] has no driver"
  }
  set sram_net [clock_buffer clk_sram_[llength $used_nets] [[$leaf_buffer getMaster] getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [[$leaf_buffer findITerm A] getNet]]
  $iterm connect $sram_net
  lappend used_nets $best
  puts [format "clock: %s/%s beside %s, %.1f um from its register" [$inst getName] [$mterm getName] [$leaf_buffer getName] [expr {$best_distance / $dbu}]]
}

# port budgets move to the registers' mean arrival
read_tree_constraints
estimate_parasitics -placement

# chains shift from later clock leaves to earlier ones
restitch_by_arrival $block
estimate_parasitics -placement
report_clock_latency
report_clock_skew
puts [format "after the tree: setup %.1f, hold %.1f" [sta::worst_slack -max] [sta::worst_slack -min]]

repair_design
repair_timing -setup -setup_margin $tree_setup_margin
repair_timing -hold -hold_margin $tree_hold_margin
detailed_placement
check_placement

estimate_parasitics -placement
report_corners 6_cts $corners
report_backend_stage 6_cts
save_stage 6_cts
