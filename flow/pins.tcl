source $::env(FLOW_DIR)/common.tcl
open_stage 2_pdn

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]

# the chip's floorplan holds release 1.0's pins, so every pin takes the shape that release's abstract
# gives it, to the nanometre
proc place_held_pins {table} {
  set tech [[ord::get_db] getTech]
  set scale [expr {[$::block getDbUnitsPerMicron] / 1000.0}]
  set channel [open $table]
  set placed 0
  foreach line [split [read $channel] "\n"] {
    set fields [split $line ,]
    if {[lindex $fields 0] ne "pin"} {
      continue
    }
    set name [lindex $fields 1]
    set bterm [$::block findBTerm $name]
    set layer [$tech findLayer [lindex $fields 4]]
    if {$bterm eq "NULL" || $layer eq "NULL"} {
      error "pins: $table names $name on [lindex $fields 4], which the design lacks"
    }
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    lassign [lmap value [lrange $fields 7 10] {expr {round($value * $scale)}}] x1 y1 x2 y2
    odb::dbBox_create $bpin $layer $x1 $y1 $x2 $y2
    $bpin setPlacementStatus PLACED
    incr placed
  }
  close $channel
  set signals [llength [lsearch -all -inline -not [lmap bterm [$::block getBTerms] {$bterm getSigType}] {[PG]*}]]
  if {$placed != $signals} {
    error "pins: $table places $placed pins of $signals signal ports"
  }
  puts "pins: $placed pins as in $table"
}

if {[info exists held_pins]} {
  place_held_pins $held_pins
} elseif {$level eq "mti_tile"} {
  # clock in the middle of the edge that faces the band
  place_pin -pin_name core_clk -layer $pin_layer_vertical \
    -location [list [expr {$die_width / 2}] $die_height] -force_to_die_boundary

  # the rest on that edge and the halves of the side edges next to it
  set half [expr {$die_height / 2}]
  place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
    -exclude bottom:* -exclude left:0-$half -exclude right:0-$half
} else {
  source $::env(FLOW_DIR)/pins_top.tcl
}

report_stage 3_pins
save_stage 3_pins
