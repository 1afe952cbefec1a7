source $::env(FLOW_DIR)/common.tcl
set views $::env(HANDOFF_DIR)
read_db $build/9_final.odb

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set signal_top [[$tech findLayer [lindex [split $signal_layers -] end]] getRoutingLevel]

# supply pins: every strap above the signal layers, where the chip grid meets the macro. the
# abstract would block each layer that holds a wire over the whole die, so the straps, their vias and
# the keep-out's obstructions up there leave this session's copy of the layout once they are pins.
set supply_shapes 0
foreach name {VDD VSS} {
  set bterm [$block findBTerm $name]
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        set layer [$via getTopLayer]
      } else {
        set layer [$box getTechLayer]
      }
      if {[$layer getRoutingLevel] <= $signal_top} {
        continue
      }
      if {![$box isVia]} {
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        $bpin setPlacementStatus FIRM
        incr supply_shapes
      }
      odb::dbSBox_destroy $box
    }
  }
}
foreach obstruction [$block getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getRoutingLevel] > $signal_top} {
    odb::dbObstruction_destroy $obstruction
  }
}
puts "abstract: $supply_shapes supply pin shapes above [lindex [split $signal_layers -] end]"

write_abstract_lef -bloat_occupied_layers $views/$level.lef

# the whole-die obstructions leave out the keep-out, which holds nothing of the macro's, so that the
# chip can place the monitor there and route to it
set width [expr {double([$die xMax]) / $dbu}]
set height [expr {double([$die yMax]) / $dbu}]
set keepout_x [expr {round(($width - $keepout) * $dbu) / double($dbu)}]
set keepout_y [expr {round($keepout * $dbu) / double($dbu)}]
set channel [open $views/$level.lef]
set lines [split [read $channel] "\n"]
close $channel
set written {}
set in_obstructions 0
set carved 0
foreach line $lines {
  if {[string trim $line] eq "OBS"} {
    set in_obstructions 1
  }
  if {$in_obstructions && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x0 y0 x1 y1]
      && $x0 == 0 && $y0 == 0 && abs($x1 - $width) < 1e-6 && abs($y1 - $height) < 1e-6} {
    lappend written "${indent}RECT 0 0 $keepout_x $height ;" "${indent}RECT $keepout_x $keepout_y $width $height ;"
    incr carved
    continue
  }
  lappend written $line
}
set channel [open $views/$level.lef w]
puts -nonewline $channel [join $written "\n"]
close $channel
puts "abstract: keep-out left open in $carved obstructions"
