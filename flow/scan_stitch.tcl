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

# the block pin that a port reaches, through any buffers between them
proc block_pin_of_port {block port} {
  set net [[$block findBTerm $port] getNet]
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} {
        return $iterm
      }
      if {[string match BUF* [[$inst getMaster] getName]]} {
        foreach term [$inst getITerms] {
          if {[$term isOutputSignal]} {
            set next [$term getNet]
          }
        }
      }
    }
    set net $next
  }
  error "scan_stitch: $port reaches no block pin"
}

proc pin_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list $x $y]
}

# the tile pins that the RTL wires to scan_in[0] to scan_in[31], found before placement buffers them
proc top_chain_targets {block} {
  set targets {}
  for {set chain 0} {$chain < 32} {incr chain} {
    lappend targets [list $chain [block_pin_of_port $block scan_in\[$chain\]]]
  }
  return $targets
}

# chains 0 to 31 take the core flops nearest to their tile on the way in; chain 32 the fabric flops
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

  set targets {}
  set members [dict create]
  foreach item $chain_pins {
    lassign $item chain pin
    lappend targets [list $chain $pin {*}[pin_xy $pin]]
    dict set members $chain {}
  }
  set room [expr {int(ceil(1.5 * [llength $core_flops] / 32.0))}]
  set by_x [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} $core_flops]
  foreach inst $by_x {
    lassign [$inst getLocation] x y
    set ranked [lsort -real -index 1 [lmap target $targets {
      list [lindex $target 0] [expr {hypot($x - [lindex $target 2], $y - [lindex $target 3])}]
    }]]
    foreach candidate $ranked {
      set chain [lindex $candidate 0]
      if {[llength [dict get $members $chain]] < $room} {
        dict lappend members $chain $inst
        break
      }
    }
  }

  foreach target $targets {
    lassign $target chain pin
    set chain_flops [dict get $members $chain]
    if {[llength $chain_flops] == 0} {
      continue
    }
    set last [link_chain $block [port_net $block scan_in\[$chain\]] [serpentine_order $chain_flops $::scan_column_width]]
    $pin disconnect
    $pin connect $last
    puts "scan chain $chain: [llength $chain_flops] flops ahead of [[$pin getInst] getName]/[[$pin getMTerm] getName]"
  }

  set last [link_chain $block [port_net $block scan_in\[32\]] [serpentine_order $fabric_flops $::scan_column_width]]
  drive_port $block scan_out\[32\] $last
  puts "scan chain 32: [llength $fabric_flops] flops"
}
