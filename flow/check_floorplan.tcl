set level $::env(LEVEL)
set def_file $::env(DEF)
set platform [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "/opt/orfs/flow/platforms/asap7"}]
set flow_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "flow"}]
set view_dir [expr {[info exists ::env(BLOCK_VIEW_DIR)] ? $::env(BLOCK_VIEW_DIR) : "build/mti_tile/final_views"}]
set scan_state [expr {[info exists ::env(SCAN)] ? $::env(SCAN) : "stitched"}]

# floorplan and scan targets of the requirements
set tile_utilization 58.0
set top_aspect 1.6
# the tile's outline is held at release 1.0's for the chip's floorplan, so a smaller netlist starts
# below 58% in it and only the ceiling binds. the buffers of timing-driven global placement add about
# one point more
set tile_side_held 84.936
set placement_growth 2.0
set aspect_tolerance 0.02
# above about 65% of the free area, legalization at a top was seen to cost slack
set top_utilization_max 65.0
set channel_max 10.0
set keepout_side 20.0
set routing_top [dict create mti_tile M5 mti_top M7]
set supply_top [dict create mti_tile M5 mti_top M9]
set chain_count [dict create mti_tile 2 mti_top 33]
# planned cells of each level from the synthesis of the present RTL, with 10% for synthesis settings:
# the top's count moved by 4.9% between medium and high effort, and either level's by 3% to 6% with its
# units kept as modules
set planned_cells [dict create mti_tile 30400 mti_top 50900]
set size_ratio 1.1

# a known miss stands in the pending list under LEVEL_floorplan_ITEM, and a row that covers no miss is stale
set pending_file [expr {[info exists ::env(PENDING)] ? $::env(PENDING) : "signoff/pending"}]
set pending [dict create]
if {[file exists $pending_file]} {
  set channel [open $pending_file]
  foreach line [split [read $channel] "\n"] {
    if {[regexp "^${level}_floorplan_(\\w+)\\s+(.*)$" $line -> item reason]} {
      dict set pending $item $reason
    }
  }
  close $channel
}

set failures 0
set open_items 0
proc verdict {name passed detail} {
  set listed [dict exists $::pending $name]
  if {$passed && !$listed} {
    puts "PASS $name: $detail"
  } elseif {$passed} {
    puts "FAIL $name: $detail, but the pending row ${::level}_floorplan_$name covers no miss and must go"
    incr ::failures
  } elseif {$listed} {
    puts "OPEN $name: $detail (pending: [dict get $::pending $name])"
    incr ::open_items
  } else {
    puts "FAIL $name: $detail"
    incr ::failures
  }
}

proc um {value} {
  expr {double($value) / $::dbu}
}

proc layer_number {name} {
  if {![regexp {^M([0-9]+)$} $name -> number]} {
    error "not a routing layer: $name"
  }
  return $number
}

# libraries and layout
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach tag {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
if {$level eq "mti_top"} {
  read_lef $platform/lef/fakeram_256x64.lef
  read_lef $platform/lef/fakeregfile_32x46.lef
  read_lef $view_dir/mti_tile.lef
}
read_def $def_file

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]

# cells and macros
set cell_area 0.0
set macro_area 0.0
set counted_cells 0
set scan_flops {}
set tiles {}
set srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    if {$master_name eq "mti_tile"} {
      lappend tiles $inst
    } elseif {[string match fakeram* $master_name]} {
      lappend srams $inst
    }
    continue
  }
  if {[$master getType] ne "CORE" || [regexp {^(TAPCELL|FILLER|DECAP)} $master_name]} {
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {![regexp {^(BUF|HB|TIE)} $master_name]} {
    incr counted_cells
  }
  if {[string match SDF* $master_name]} {
    lappend scan_flops $inst
  }
}
set free_area [expr {[um [$core dx]] * [um [$core dy]] - $macro_area}]
set utilization [expr {100.0 * $cell_area / $free_area}]

# outline and utilization
if {$level eq "mti_tile"} {
  verdict outline [expr {[$die dx] == [$die dy] && abs($die_width - $tile_side_held) < 0.0005}] \
    [format "%.3f x %.3f um, square, %.3f um held" $die_width $die_height $tile_side_held]
  set high [expr {$tile_utilization + $placement_growth}]
  verdict utilization [expr {$utilization <= $high}] \
    [format "%.1f%% of the core (%.0f%% starting at most, %.0f%% allowed)" $utilization $tile_utilization $high]
} else {
  set aspect [expr {$die_width / $die_height}]
  verdict outline [expr {abs($aspect - $top_aspect) <= $aspect_tolerance}] \
    [format "%.2f x %.2f um, aspect %.3f (%.1f wanted)" $die_width $die_height $aspect $top_aspect]
  verdict utilization [expr {$utilization <= $top_utilization_max}] \
    [format "%.1f%% of the core outside the macros (at most %.0f%%)" $utilization $top_utilization_max]
}

# gates with one net on two or more inputs
# timers read each input arc with the others held, so such a gate's early arrival is read too early
set tied_gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set input_nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal]} {
      continue
    }
    if {[$net getName] in $input_nets} {
      lappend tied_gates "[$inst getName] ([[$inst getMaster] getName])"
      break
    }
    lappend input_nets [$net getName]
  }
}
verdict tied_inputs [expr {[llength $tied_gates] == 0}] \
  "[llength $tied_gates] gates with one net on two or more inputs[expr {[llength $tied_gates] ? ", such as [lrange $tied_gates 0 2]" : ""}]"

# size against the planned cell count, buffers and ties aside
set size_limit [expr {int($size_ratio * [dict get $planned_cells $level])}]
verdict size [expr {$counted_cells <= $size_limit}] \
  "$counted_cells cells without buffers and ties (at most $size_limit, $size_ratio times the planned [dict get $planned_cells $level])"

# pins: edge and centre of every port
proc pin_place {bterm} {
  set boxes [[lindex [$bterm getBPins] 0] getBoxes]
  if {[llength $boxes] == 0} {
    return {}
  }
  set box [lindex $boxes 0]
  set die $::die
  set edge ""
  if {[$box xMin] <= [$die xMin]} {
    set edge west
  } elseif {[$box xMax] >= [$die xMax]} {
    set edge east
  } elseif {[$box yMin] <= [$die yMin]} {
    set edge south
  } elseif {[$box yMax] >= [$die yMax]} {
    set edge north
  }
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  return [list $edge $x $y [[$box getTechLayer] getName]]
}

set pins [dict create]
set unplaced {}
foreach bterm [$block getBTerms] {
  set sig [[$bterm getNet] getSigType]
  if {$sig eq "POWER" || $sig eq "GROUND"} {
    continue
  }
  if {[llength [$bterm getBPins]] == 0 || [llength [pin_place $bterm]] == 0} {
    lappend unplaced [$bterm getName]
    continue
  }
  dict set pins [$bterm getName] [pin_place $bterm]
}
verdict pins_placed [expr {[llength $unplaced] == 0}] \
  "[dict size $pins] ports have a pin shape on the die edge[expr {[llength $unplaced] ? ", missing: [lrange $unplaced 0 9]" : ""}]"

set top_number [layer_number [dict get $routing_top $level]]
set high_pins {}
dict for {name place} $pins {
  if {[layer_number [lindex $place 3]] > $top_number} {
    lappend high_pins $name
  }
}
verdict pin_layers [expr {[llength $high_pins] == 0}] \
  "every pin at or below [dict get $routing_top $level][expr {[llength $high_pins] ? ", above: [lrange $high_pins 0 9]" : ""}]"

if {$level eq "mti_tile"} {
  # every pin on the edge that faces the band, or the halves of the side edges next to it
  set half [expr {([$die yMin] + [$die yMax]) / 2}]
  set astray {}
  dict for {name place} $pins {
    lassign $place edge x y
    if {!($edge eq "north" || (($edge eq "west" || $edge eq "east") && $y >= $half))} {
      lappend astray "$name ($edge [format %.2f [um $y]])"
    }
  }
  verdict pin_sides [expr {[llength $astray] == 0}] \
    "every pin on the north edge or the north halves of the side edges[expr {[llength $astray] ? ", not: [lrange $astray 0 9]" : ""}]"
  verdict clock_pin [expr {[lindex [dict get $pins core_clk] 0] eq "north"}] "core_clk on the [lindex [dict get $pins core_clk] 0] edge"
} else {
  set sides {
    west {ray_valid ray_ready ray_data* scan_in*}
    east {res_valid res_ready res_data* scan_out*}
    north {fetch_*}
    south {core_clk core_rst_n fabric_clk fabric_rst_n ahb_* scan_en test_mode}
  }
  set astray {}
  dict for {name place} $pins {
    set wanted ""
    dict for {side patterns} $sides {
      foreach pattern $patterns {
        if {[string match $pattern $name]} {
          set wanted $side
        }
      }
    }
    if {$wanted ne [lindex $place 0]} {
      lappend astray "$name ([lindex $place 0], wanted [expr {$wanted eq "" ? "none stated" : $wanted}])"
    }
  }
  verdict pin_sides [expr {[llength $astray] == 0}] \
    "ray and scan_in west, result and scan_out east, fetch north, clocks, resets, AHB and test south[expr {[llength $astray] ? ", not: [lrange $astray 0 9]" : ""}]"

  # result bit n opposite ray bit n, scan_out[n] opposite scan_in[n]
  set pairs {ray_valid res_valid ray_ready res_ready}
  for {set bit 0} {$bit < 96} {incr bit} {
    lappend pairs "ray_data\[$bit\]" "res_data\[$bit\]"
  }
  for {set chain 0} {$chain < 33} {incr chain} {
    lappend pairs "scan_in\[$chain\]" "scan_out\[$chain\]"
  }
  set apart {}
  foreach {west east} $pairs {
    if {![dict exists $pins $west] || ![dict exists $pins $east]} {
      lappend apart "$west/$east (no pin)"
    } elseif {[lindex [dict get $pins $west] 2] != [lindex [dict get $pins $east] 2]} {
      lappend apart [format "%s %.3f / %s %.3f" $west [um [lindex [dict get $pins $west] 2]] $east [um [lindex [dict get $pins $east] 2]]]
    }
  }
  verdict pin_offsets [expr {[llength $apart] == 0}] \
    "[expr {[llength $pairs] / 2}] west and east pairs at equal offsets[expr {[llength $apart] ? ", apart: [lrange $apart 0 5]" : ""}]"

  # core_clk is the south pin next to the monitor corner
  set eastmost ""
  set eastmost_x -1
  dict for {name place} $pins {
    if {[lindex $place 0] eq "south" && [lindex $place 1] > $eastmost_x} {
      set eastmost $name
      set eastmost_x [lindex $place 1]
    }
  }
  verdict clock_pin [expr {$eastmost eq "core_clk"}] "the south pin nearest the south-east corner is $eastmost"

  # south-east keep-out: no cell and no pin
  set keep_x [expr {[$die xMax] - int($keepout_side * $dbu)}]
  set keep_y [expr {[$die yMin] + int($keepout_side * $dbu)}]
  set inside {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
      continue
    }
    set box [$inst getBBox]
    if {[$box xMax] > $keep_x && [$box yMin] < $keep_y} {
      lappend inside [$inst getName]
    }
  }
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box xMax] > $keep_x && [$box yMin] < $keep_y} {
          lappend inside [$bterm getName]
        }
      }
    }
  }
  verdict keepout [expr {[llength $inside] == 0}] \
    "nothing in the $keepout_side x $keepout_side um south-east corner[expr {[llength $inside] ? ", found: [lrange $inside 0 9]" : ""}]"

  # tile rows, channels and the hub band
  set rows [dict create]
  foreach tile $tiles {
    dict lappend rows [[$tile getBBox] yMin] $tile
  }
  set row_keys [lsort -integer [dict keys $rows]]
  set wide {}
  dict for {bottom members} $rows {
    set ordered [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $members]
    for {set index 1} {$index < [llength $ordered]} {incr index} {
      set gap [um [expr {[[[lindex $ordered $index] getBBox] xMin] - [[[lindex $ordered $index-1] getBBox] xMax]}]]
      if {$gap > $channel_max} {
        lappend wide [format "%.2f um west of %s" $gap [[lindex $ordered $index] getName]]
      }
    }
  }
  set band_bottom 0
  set band_top 0
  set band_height 0
  for {set index 1} {$index < [llength $row_keys]} {incr index} {
    set lower [lindex [dict get $rows [lindex $row_keys $index-1]] 0]
    set gap [expr {[lindex $row_keys $index] - [[$lower getBBox] yMax]}]
    if {$gap > $band_height} {
      set band_bottom [[$lower getBBox] yMax]
      set band_top [lindex $row_keys $index]
      set band_height $gap
    }
  }
  for {set index 1} {$index < [llength $row_keys]} {incr index} {
    set lower [lindex [dict get $rows [lindex $row_keys $index-1]] 0]
    set gap [expr {[lindex $row_keys $index] - [[$lower getBBox] yMax]}]
    if {$gap != $band_height && [um $gap] > $channel_max} {
      lappend wide [format "%.2f um between the rows at y %.2f and %.2f" [um $gap] [um [[$lower getBBox] yMin]] [um [lindex $row_keys $index]]]
    }
  }
  verdict channels [expr {[llength $tiles] == 16 && [llength $row_keys] == 3 && [llength $wide] == 0}] \
    [format "%d tiles in %d rows, hub band %.2f um, channels at most %.1f um%s" [llength $tiles] [llength $row_keys] [um $band_height] $channel_max \
      [expr {[llength $wide] ? ", wider: [lrange $wide 0 5]" : ""}]]

  # ray and result pins enter the band without crossing a tile
  set outside {}
  dict for {name place} $pins {
    if {[regexp {^(ray|res)_} $name] && ([lindex $place 2] <= $band_bottom || [lindex $place 2] >= $band_top)} {
      lappend outside $name
    }
  }
  verdict port_band [expr {[llength $outside] == 0 && $band_height > 0}] \
    "ray and result pins within the hub band[expr {[llength $outside] ? ", outside: [lrange $outside 0 9]" : ""}]"

  # the row beyond the band is mirrored about x so that its pins face the band
  set turned {}
  foreach bottom $row_keys {
    set wanted [expr {$bottom >= $band_top ? "MX" : "R0"}]
    foreach tile [dict get $rows $bottom] {
      if {[$tile getOrient] ne $wanted} {
        lappend turned "[$tile getName] [$tile getOrient] (wanted $wanted)"
      }
    }
  }
  verdict tile_orientation [expr {[llength $turned] == 0}] \
    "tiles north of the band MX, the others R0[expr {[llength $turned] ? ", not: [lrange $turned 0 5]" : ""}]"

  # cache SRAMs in pairs with pin edges facing across a channel (pins on the west edge in R0)
  set alone {}
  set pairs 0
  foreach sram $srams {
    set box [$sram getBBox]
    set pin_edge [expr {[$sram getOrient] in {R0 MX} ? "west" : "east"}]
    set nearest ""
    set nearest_gap ""
    foreach other $srams {
      set other_box [$other getBBox]
      if {$other eq $sram || [$other_box yMin] >= [$box yMax] || [$other_box yMax] <= [$box yMin]} {
        continue
      }
      set gap [expr {$pin_edge eq "east" ? [$other_box xMin] - [$box xMax] : [$box xMin] - [$other_box xMax]}]
      if {$gap >= 0 && ($nearest_gap eq "" || $gap < $nearest_gap)} {
        set nearest $other
        set nearest_gap $gap
      }
    }
    if {$nearest ne "" && [$nearest getOrient] in [expr {$pin_edge eq "east" ? {R0 MX} : {R180 MY}}]} {
      incr pairs
    } else {
      lappend alone [$sram getName]
    }
  }
  verdict sram_orientation [expr {[llength $srams] == 9 && [llength $alone] <= 1}] \
    "[llength $srams] cache SRAMs, [expr {$pairs / 2}] pairs with their pin edges facing[expr {[llength $alone] ? ", alone: $alone" : ""}]"
}

# routing layers in the flow settings
set settings [interp create]
$settings eval [list set ::env(LEVEL) $level]
$settings eval [list source $flow_dir/$level.cfg.tcl]
set signal_top [lindex [split [$settings eval {set signal_layers}] -] end]
set clock_top [lindex [split [$settings eval {set clock_layers}] -] end]
set supply_top_set 0
foreach layer [$settings eval {set supply_pin_layers}] {
  set supply_top_set [expr {max($supply_top_set, [layer_number $layer])}]
}
interp delete $settings
verdict routing_layers [expr {[layer_number $signal_top] == $top_number && [layer_number $clock_top] <= $top_number}] \
  "signals up to $signal_top and clocks up to $clock_top ([dict get $routing_top $level] wanted)"
verdict supply_layers [expr {$supply_top_set <= [layer_number [dict get $supply_top $level]]}] \
  "supply pins up to M$supply_top_set (at most [dict get $supply_top $level])"

# scan chains: from scan_in[n] through scan flops, repeaters and tile chains to scan_out[n]
proc next_stops {net} {
  set stops {}
  set waiting [list $net]
  set seen [dict create]
  while {[llength $waiting]} {
    set waiting [lassign $waiting net]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDF* [$master getName]] && $pin eq "SI"} {
        lappend stops [list flop $inst [[$inst findITerm QN] getNet]]
      } elseif {[$master isBlock] && [regexp {^scan_in\[([0-9]+)\]$} $pin -> index]} {
        lappend stops [list block $inst [[$inst findITerm "scan_out\[$index\]"] getNet]]
      } elseif {[regexp {^(BUF|HB|INV)} [$master getName]]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend waiting [$out getNet]
          }
        }
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend stops [list port [$bterm getName] NULL]
      }
    }
  }
  return $stops
}

set in_chain [dict create]
set broken {}
set lengths {}
for {set chain 0} {$chain < [dict get $chain_count $level]} {incr chain} {
  set start [$block findBTerm "scan_in\[$chain\]"]
  set net [expr {$start eq "NULL" ? "NULL" : [$start getNet]}]
  set flops 0
  set ended ""
  while {$net ne "NULL" && $ended eq ""} {
    set stops [next_stops $net]
    if {[llength $stops] != 1} {
      set ended "[llength $stops] scan stops after net [$net getName]"
      break
    }
    lassign [lindex $stops 0] kind where net
    if {$kind eq "port"} {
      set ended $where
    } elseif {$kind eq "flop" && [dict exists $in_chain [$where getName]]} {
      set ended "a second pass through [$where getName]"
    } elseif {$kind eq "flop"} {
      incr flops
      dict set in_chain [$where getName] $chain
    } elseif {$kind eq "block"} {
      incr flops
    }
  }
  lappend lengths $flops
  if {$ended ne "scan_out\[$chain\]"} {
    lappend broken "chain $chain stops after $flops stages ([expr {$ended eq "" ? "open net" : $ended}])"
  }
}
set stray [expr {[llength $scan_flops] - [dict size $in_chain]}]
if {$scan_state eq "stitched"} {
  verdict scan_chains [expr {[llength $broken] == 0 && $stray == 0 && [llength $scan_flops] > 0}] \
    "[dict get $chain_count $level] chains of [lsort -integer -unique $lengths] stages, [llength $scan_flops] scan flops, $stray outside a chain[expr {[llength $broken] ? ", [lrange $broken 0 3]" : ""}]"
} else {
  verdict scan_flops [expr {[llength $scan_flops] > 0 && [dict size $in_chain] == 0}] \
    "[llength $scan_flops] scan flops, not stitched yet as stated for this database"
}

puts [expr {$failures ? "floorplan check FAILED ($failures)" : "floorplan check passed ($open_items open)"}]
exit [expr {$failures ? 1 : 0}]
