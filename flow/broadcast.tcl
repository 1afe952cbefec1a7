# the repeater flops of the broadcast sit inside the box of the sixteen tiles, where the wire length
# of their nets does not move them, so the placer follows their inputs into a corner of the band and
# the far tiles miss. they are placed at the middle of the tiles' span instead.

# drivers of one tile's broadcast inputs, back through buffers and inverters to the flops
set tile "NULL"
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "mti_tile"} {
    set tile $inst
    break
  }
}
set repeater_cells [dict create]
foreach iterm [$tile getITerms] {
  if {![$iterm isInputSignal] || ![regexp {^(leaf|ray)_} [[$iterm getMTerm] getName]]} {
    continue
  }
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver "NULL"
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver $term
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      break
    }
    dict set repeater_cells [$inst getName] $inst
    if {[$master isSequential] || ![regexp {^(BUF|INV|HB)} [$master getName]]} {
      break
    }
    set net "NULL"
    foreach term [$inst getITerms] {
      if {[$term isInputSignal]} {
        set net [$term getNet]
      }
    }
  }
}

# the flops take the strips below and above the cache SRAMs, over the middle of the tiles' span.
# in one small box their output nets and the first stages of their trees overflowed the band.
set tiles_x0 [[$block getDieArea] xMax]
set tiles_x1 0
set band_y0 0
set band_y1 [[$block getDieArea] yMax]
set sram_y0 [[$block getDieArea] yMax]
set sram_y1 0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set master_name [[$inst getMaster] getName]
  if {$master_name eq "mti_tile"} {
    set tiles_x0 [expr {min($tiles_x0, [$box xMin])}]
    set tiles_x1 [expr {max($tiles_x1, [$box xMax])}]
    if {[$inst getOrient] eq "R0"} {
      set band_y0 [expr {max($band_y0, [$box yMax])}]
    } else {
      set band_y1 [expr {min($band_y1, [$box yMin])}]
    }
  } elseif {$master_name eq "fakeram_256x64"} {
    set sram_y0 [expr {min($sram_y0, [$box yMin])}]
    set sram_y1 [expr {max($sram_y1, [$box yMax])}]
  }
}
set dbu [$block getDbUnitsPerMicron]
set middle [expr {($tiles_x0 + $tiles_x1) / 2}]
set half_width [expr {round($repeater_width * $dbu / 2)}]
set margin [expr {round($macro_halo * $dbu)}]
set box_x0 [expr {$middle - $half_width}]
set box_x1 [expr {$middle + $half_width}]
set strips [list [list [expr {$band_y0 + $margin}] [expr {$sram_y0 - $margin}]] \
  [list [expr {$sram_y1 + $margin}] [expr {$band_y1 - $margin}]]]

# the flops are held through global placement. a region would also take in every buffer that
# repair puts on their nets and keep the trees from the tiles.
set repeater_flops [lsort -dictionary [dict keys [dict filter $repeater_cells script {name inst} {
  [$inst getMaster] isSequential
}]]]
if {[llength $repeater_flops] == 0} {
  error "broadcast: no register drives the tile inputs through buffers alone"
}
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach strip $strips {
    lassign $strip y0 y1
    if {[$box yMin] >= $y0 && [$box yMax] <= $y1 && [$box xMin] <= $box_x0 && [$box xMax] >= $box_x1} {
      lappend rows [list [$box yMin] [$row getOrient] [$row getSite]]
    }
  }
}
if {[llength $rows] == 0} {
  error "broadcast: no row crosses the repeater strips"
}
set rows [lsort -integer -index 0 $rows]

# rows in turn, x on a golden-ratio sequence, so that no two flops of a row or of
# neighbouring rows stand close together
set site_width [[lindex $rows 0 2] getWidth]
set flop_width [[[$block findInst [lindex $repeater_flops 0]] getMaster] getWidth]
set span [expr {$box_x1 - $box_x0 - $flop_width}]
set count [llength $repeater_flops]
set index 0
foreach name $repeater_flops {
  set inst [$block findInst $name]
  lassign [lindex $rows [expr {$index * [llength $rows] / $count}]] y orient
  set fraction [expr {fmod($index * 0.6180339887, 1.0)}]
  set x [expr {$box_x0 + round($fraction * $span)}]
  $inst setOrient $orient
  $inst setLocation [expr {$x - $x % $site_width}] $y
  $inst setPlacementStatus FIRM
  incr index
}
puts [format "broadcast: %d repeater flops held on %d rows at x %.1f to %.1f um, y %.1f to %.1f and %.1f to %.1f um" \
  $count [llength $rows] [expr {double($box_x0) / $dbu}] [expr {double($box_x1) / $dbu}] \
  {*}[lmap y [concat {*}$strips] {expr {double($y) / $dbu}}]]
