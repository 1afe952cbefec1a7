proc scan_flops {block} {
  set flops {}
  foreach inst [$block getInsts] {
    if {[$inst findITerm SI] ne "NULL" && [$inst findITerm SE] ne "NULL"} {
      lappend flops $inst
    }
  }
  return $flops
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# down the first column, up the next, and so on
proc serpentine_order {flops column_width} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set column [expr {int($x / ($column_width * $dbu))}]
    set key [expr {$column % 2 ? $y : -$y}]
    lappend keyed [list $column $key $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# flops in order from a scan input net; returns the net of the last scan output
proc link_chain {block first_net flops} {
  set previous $first_net
  foreach inst $flops {
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block [$inst getName]_scan]
      $output connect $previous
    }
  }
  return $previous
}

# the RTL ties the scan output low or wires it to an input: the driver goes and the chain takes the port
proc drive_port {block name net} {
  set bterm [$block findBTerm $name]
  set old_net [$bterm getNet]
  $bterm disconnect
  if {$old_net ne "NULL"} {
    set iterms [$old_net getITerms]
    if {[llength $iterms] == 1 && [llength [$old_net getBTerms]] == 0 && [[lindex $iterms 0] isOutputSignal]} {
      odb::dbInst_destroy [[lindex $iterms 0] getInst]
    }
    if {[llength [$old_net getITerms]] == 0 && [llength [$old_net getBTerms]] == 0} {
      odb::dbNet_destroy $old_net
    }
  }
  $bterm connect $net
}

proc pin_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list $x $y]
}

# the tile pins that the RTL wires to scan_out[0] to scan_out[31], found before placement buffers them
proc top_chain_targets {block} {
  set targets {}
  for {set chain 0} {$chain < 32} {incr chain} {
    set net [[$block findBTerm scan_out\[$chain\]] getNet]
    set driver "NULL"
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
          set driver $iterm
        }
      }
    }
    if {$driver eq "NULL"} {
      error "scan_stitch: scan_out\[$chain\] is not driven by a block pin"
    }
    lappend targets [list $chain $driver]
  }
  return $targets
}

# cut the flops into parts of equal count (at most one apart) by halving the longer side of their box
proc split_even {flops parts} {
  if {$parts == 1 || [llength $flops] == 0} {
    return [list $flops]
  }
  set xs [lmap inst $flops {lindex [$inst getLocation] 0}]
  set ys [lmap inst $flops {lindex [$inst getLocation] 1}]
  set index [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set keyed [lmap inst $flops {list [lindex [$inst getLocation] $index] $inst}]
  set ordered [lmap item [lsort -integer -index 0 $keyed] {lindex $item 1}]
  set lower_parts [expr {$parts / 2}]
  set count [expr {round(double([llength $ordered]) * $lower_parts / $parts)}]
  concat [split_even [lrange $ordered 0 $count-1] $lower_parts] \
    [split_even [lrange $ordered $count end] [expr {$parts - $lower_parts}]]
}

proc centre_of {flops} {
  set x 0.0
  set y 0.0
  foreach inst $flops {
    lassign [$inst getLocation] inst_x inst_y
    set x [expr {$x + $inst_x}]
    set y [expr {$y + $inst_y}]
  }
  set count [expr {max(1, [llength $flops])}]
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# chains 0 to 31 take equal parts of the core flops, each part behind the tile chain nearest it; chain 32 the
# fabric flops. the tile chains keep the scan_in ports that the RTL gives them, so that the tiles' inputs stay
# as synthesized, and the top's part follows the tile's scan output to the scan_out port.
proc stitch_top_chains {block flops chain_pins} {
  set fabric [dict create]
  # the timer escapes brackets in names, the database does not
  foreach register [all_registers -clock fabric_clk -cells] {
    dict set fabric [string map {\\ {}} [get_full_name $register]] 1
  }
  set core_flops {}
  set fabric_flops {}
  foreach inst $flops {
    if {[dict exists $fabric [string map {\\ {}} [$inst getName]]]} {
      lappend fabric_flops $inst
    } else {
      lappend core_flops $inst
    }
  }

  set parts [split_even $core_flops [llength $chain_pins]]
  set centres [lmap part $parts {centre_of $part}]
  set pins [lmap item $chain_pins {pin_xy [lindex $item 1]}]
  set count [llength $parts]
  set distance {}
  foreach centre $centres {
    lappend distance [lmap pin $pins {
      expr {abs([lindex $centre 0] - [lindex $pin 0]) + abs([lindex $centre 1] - [lindex $pin 1])}
    }]
  }

  # nearest pairs first, then swaps between two chains while the summed distance falls
  set pairs {}
  for {set part 0} {$part < $count} {incr part} {
    for {set target 0} {$target < $count} {incr target} {
      lappend pairs [list $part $target [lindex $distance $part $target]]
    }
  }
  set part_of [lrepeat $count -1]
  set taken [lrepeat $count 0]
  foreach pair [lsort -real -index 2 $pairs] {
    lassign $pair part target
    if {[lindex $part_of $target] < 0 && ![lindex $taken $part]} {
      lset part_of $target $part
      lset taken $part 1
    }
  }
  set improved 1
  while {$improved} {
    set improved 0
    for {set first 0} {$first < $count} {incr first} {
      for {set second [expr {$first + 1}]} {$second < $count} {incr second} {
        set a [lindex $part_of $first]
        set b [lindex $part_of $second]
        set now [expr {[lindex $distance $a $first] + [lindex $distance $b $second]}]
        set swapped [expr {[lindex $distance $b $first] + [lindex $distance $a $second]}]
        if {$swapped < $now - 1} {
          lset part_of $first $b
          lset part_of $second $a
          set improved 1
        }
      }
    }
  }

  foreach item $chain_pins part $part_of {
    lassign $item chain pin
    set chain_flops [lindex $parts $part]
    set ordered [serpentine_order $chain_flops $::scan_column_width]
    # the columns run west to east, so a part west of its tile pin is walked the other way
    if {[lindex $pins $chain 0] > [lindex $centres $part 0]} {
      set ordered [lreverse $ordered]
    }
    set last [link_chain $block [$pin getNet] $ordered]
    drive_port $block scan_out\[$chain\] $last
    puts [format "scan chain %d: %d flops behind %s/%s, %.0f um from their centre" $chain [llength $chain_flops] \
      [[$pin getInst] getName] [[$pin getMTerm] getName] [expr {[lindex $distance $part $chain] / [$block getDbUnitsPerMicron]}]]
  }

  set last [link_chain $block [port_net $block scan_in\[32\]] [serpentine_order $fabric_flops $::scan_column_width]]
  drive_port $block scan_out\[32\] $last
  puts "scan chain 32: [llength $fabric_flops] flops"
}

# the output that a scan flop shifts on
proc scan_output {inst} {
  set output [$inst findITerm QN]
  if {$output eq "NULL"} {
    set output [$inst findITerm Q]
  }
  return $output
}

# buffers and the inverters of repair stand between flops of a chain
proc is_buffer {inst} {
  regexp {^(BUF|INV)} [[$inst getMaster] getName]
}

# what drives a net, through buffers and inverters: a port, a pin or none
proc scan_source {net} {
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port $bterm]
      }
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return {none NULL}
    }
    set inst [$driver getInst]
    if {![is_buffer $inst]} {
      return [list pin $driver]
    }
    set net [[$inst findITerm A] getNet]
  }
}

# the pin that each scan_out port takes its chain from, the input of its port buffer or the port, by the
# last flop of the chain
proc scan_exits {block} {
  set exits [dict create]
  foreach bterm [$block getBTerms] {
    if {![string match scan_out* [$bterm getName]] || [$bterm getNet] eq "NULL"} {
      continue
    }
    set driver "NULL"
    foreach iterm [[$bterm getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    if {[is_buffer $inst]} {
      set exit [$inst findITerm A]
      lassign [scan_source [$exit getNet]] kind source
    } else {
      set exit $bterm
      set kind pin
      set source $driver
    }
    if {$kind eq "pin" && [[$source getInst] findITerm SI] ne "NULL"} {
      dict set exits [[$source getInst] getName] $exit
    }
  }
  return $exits
}

# the chains as stitched: lists of flops from each chain head
proc scan_chains_of {block} {
  set next [dict create]
  set heads {}
  foreach inst [scan_flops $block] {
    lassign [scan_source [[$inst findITerm SI] getNet]] kind source
    if {$kind eq "pin" && [[$source getInst] findITerm SI] ne "NULL" && [[$source getMTerm] getName] in {Q QN}} {
      dict set next [[$source getInst] getName] $inst
    } else {
      lappend heads $inst
    }
  }
  set chains {}
  foreach head $heads {
    set chain [list $head]
    set inst $head
    while {[dict exists $next [$inst getName]]} {
      set inst [dict get $next [$inst getName]]
      lappend chain $inst
    }
    lappend chains $chain
  }
  return $chains
}

# nearest neighbour walk through a group of flops, from a point
proc walk_from {flops x y} {
  set left $flops
  set walk {}
  while {[llength $left] > 0} {
    set best 0
    set best_distance 1e18
    set index 0
    foreach inst $left {
      lassign [$inst getLocation] inst_x inst_y
      set distance [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set inst [lindex $left $best]
    lappend walk $inst
    set left [lreplace $left $best $best]
    lassign [$inst getLocation] x y
  }
  return $walk
}

# each chain keeps its flops, its head net and its exit, and shifts from later clock leaves to earlier
# ones, since a hop into a later leaf needs hold delay. flops of one leaf are walked by distance.
proc restitch_by_arrival {block} {
  set exits [scan_exits $block]
  set hops_before 0
  set hops_after 0
  set chain_index 0
  foreach chain [scan_chains_of $block] {
    set first [lindex $chain 0]
    set last [lindex $chain end]
    set head_net [[$first findITerm SI] getNet]
    if {![dict exists $exits [$last getName]]} {
      error "scan_stitch: the chain from [$first getName] reaches no scan output"
    }
    set exit [dict get $exits [$last getName]]

    set leaves [dict create]
    set arrival [dict create]
    foreach inst $chain {
      set clock_net [[$inst findITerm CLK] getNet]
      set key [$clock_net getName]
      dict lappend leaves $key $inst
      dict set arrival [$inst getName] [get_property [get_pins [$inst getName]/CLK] arrival_min_rise]
    }
    set keyed {}
    dict for {key members} $leaves {
      set sum 0.0
      foreach inst $members {
        set sum [expr {$sum + [dict get $arrival [$inst getName]]}]
      }
      lappend keyed [list [expr {$sum / [llength $members]}] $key]
    }

    set ordered {}
    lassign [[lindex $chain 0] getLocation] x y
    foreach item [lsort -real -decreasing -index 0 $keyed] {
      set walk [walk_from [dict get $leaves [lindex $item 1]] $x $y]
      lassign [[lindex $walk end] getLocation] x y
      set ordered [concat $ordered $walk]
    }

    for {set index 1} {$index < [llength $chain]} {incr index} {
      set from [dict get $arrival [[lindex $chain $index-1] getName]]
      set to [dict get $arrival [[lindex $chain $index] getName]]
      if {$to > $from + 2.0} {
        incr hops_before
      }
      set from [dict get $arrival [[lindex $ordered $index-1] getName]]
      set to [dict get $arrival [[lindex $ordered $index] getName]]
      if {$to > $from + 2.0} {
        incr hops_after
      }
    }

    # relink; buffers left without loads go
    set old_nets {}
    foreach inst $ordered {
      set iterm [$inst findITerm SI]
      lappend old_nets [$iterm getNet]
      $iterm disconnect
    }
    set previous $head_net
    foreach inst $ordered {
      [$inst findITerm SI] connect $previous
      set previous [[scan_output $inst] getNet]
    }
    $exit disconnect
    $exit connect $previous
    foreach net $old_nets {
      remove_unloaded $net
    }
    puts [format "scan chain %d: %d flops on %d clock leaves" $chain_index [llength $chain] [dict size $leaves]]
    incr chain_index
  }
  puts "scan restitch: $hops_before hops into a later leaf before, $hops_after after"
}

proc remove_unloaded {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set loads 0
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } else {
        incr loads
      }
    }
    if {$loads > 0 || $driver eq "NULL" || ![is_buffer [$driver getInst]]} {
      return
    }
    set inst [$driver getInst]
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $input
  }
}
