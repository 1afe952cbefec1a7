source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/backend.tcl
source $::env(FLOW_DIR)/$level.backend.cfg.tcl
set corner $::env(CORNER)
set stage $::env(STAGE)
open_routed_stage $stage $corner
read_spef -corner $corner $build/$stage.spef

# earliest arrival at each tile's broadcast inputs, less the arrival at that tile's clock pin
set block [ord::get_db_block]
set channel [open $::env(REPORT) w]
puts $channel "# $stage at $corner: tile, pin, earliest arrival, clock pin arrival, difference (ps)"
set earliest_of [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "mti_tile"} {
    continue
  }
  set name [$inst getName]
  set clock [get_property [get_pins $name/core_clk] arrival_min_rise]
  dict set earliest_of $name 1e9
  foreach pin [get_pins "$name/leaf_* $name/ray_*"] {
    set earliest 1e9
    foreach edge {rise fall} {
      set value [get_property $pin arrival_min_$edge]
      if {$value ne "" && $value < $earliest} {
        set earliest $value
      }
    }
    if {$earliest >= 1e9} {
      error "tile inputs: no arrival at [get_full_name $pin]"
    }
    set difference [expr {$earliest - $clock}]
    puts $channel [format "%s %s %.1f %.1f %.1f" $name [get_property $pin lib_pin_name] $earliest $clock $difference]
    dict set earliest_of $name [expr {min([dict get $earliest_of $name], $difference)}]
  }
}
dict for {name difference} $earliest_of {
  puts $channel [format "# %s earliest %.1f ps after its clock pin" $name $difference]
  puts [format "tile inputs: %s earliest %.1f ps after its clock pin at %s" $name $difference $corner]
}
close $channel
