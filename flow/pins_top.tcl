# the band lies between the tiles mirrored about x and those that are not; the annex east of row 3
set band_y0 0
set band_y1 $die_height
set row3_y $die_height
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "mti_tile"} {
    set row3_y [expr {min($row3_y, double([[$inst getBBox] yMin]) / $dbu)}]
  }
}
set annex_x0 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "mti_tile"} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MX"} {
    set band_y1 [expr {min($band_y1, double([$box yMin]) / $dbu)}]
  } else {
    set band_y0 [expr {max($band_y0, double([$box yMax]) / $dbu)}]
  }
  if {[$box yMin] == round($row3_y * $dbu)} {
    set annex_x0 [expr {max($annex_x0, double([$box xMax]) / $dbu + $channel)}]
  }
}

# ray and scan inputs west, results and scan outputs east, in the band's height at equal offsets
set west {ray_valid ray_ready}
set east {res_valid res_ready}
for {set bit 0} {$bit < 192} {incr bit} {
  lappend west "ray_data\[$bit\]"
  lappend east [expr {$bit < 96 ? "res_data\[$bit\]" : ""}]
}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  lappend west "scan_in\[$chain\]"
  lappend east "scan_out\[$chain\]"
}

set track 0.048
set edge_margin 2.0
set pitch [expr {floor(($band_y1 - $band_y0 - 2 * $edge_margin) / [llength $west] / $track) * $track}]
if {$pitch < 2 * $track} {
  error "pins: the band holds no [llength $west] pins two tracks apart"
}
set first [expr {$band_y0 + ($band_y1 - $band_y0 - ([llength $west] - 1) * $pitch) / 2}]
set first [expr {0.012 + round(($first - 0.012) / $track) * $track}]
foreach west_pin $west east_pin $east {
  place_pin -pin_name $west_pin -layer $pin_layer_horizontal -location [list 0 $first] -force_to_die_boundary
  if {$east_pin ne ""} {
    place_pin -pin_name $east_pin -layer $pin_layer_horizontal -location [list $die_width $first] -force_to_die_boundary
  }
  set first [expr {$first + $pitch}]
}

# the clock on the south edge next to the keep-out, where its trunk starts
place_pin -pin_name core_clk -layer $pin_layer_top \
  -location [list [expr {$die_width - $keepout - 1.0}] 0] -force_to_die_boundary

# fetch ports north, centred above the SRAMs
set fetch {}
foreach pattern {fetch_req_valid fetch_req_ready fetch_req_addr* fetch_ret_valid fetch_ret_ready fetch_ret_data*} {
  foreach port [get_ports $pattern] {
    lappend fetch [get_name $port]
  }
}
set fetch_width [expr {[llength $fetch] * 3 * 0.064}]
set fetch_x0 [expr {($die_width - $fetch_width) / 2}]
set_io_pin_constraint -pin_names $fetch -region top:$fetch_x0-[expr {$fetch_x0 + $fetch_width}]

# scan enable and test mode south in the channel of row 3 nearest the middle of the tiles, so that their
# trees reach the far tiles by the shortest way
set row3_boxes {}
set tiles_x0 $die_width
set tiles_x1 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "mti_tile"} {
    continue
  }
  set box [$inst getBBox]
  set tiles_x0 [expr {min($tiles_x0, double([$box xMin]) / $dbu)}]
  set tiles_x1 [expr {max($tiles_x1, double([$box xMax]) / $dbu)}]
  if {[$box yMin] == round($row3_y * $dbu)} {
    lappend row3_boxes [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}]]
  }
}
set row3_boxes [lsort -real -index 0 $row3_boxes]
set middle [expr {($tiles_x0 + $tiles_x1) / 2}]
set test_x ""
for {set index 1} {$index < [llength $row3_boxes]} {incr index} {
  set channel_x [expr {([lindex $row3_boxes $index-1 1] + [lindex $row3_boxes $index 0]) / 2}]
  if {$test_x eq "" || abs($channel_x - $middle) < abs($test_x - $middle)} {
    set test_x $channel_x
  }
}
place_pin -pin_name scan_en -layer $pin_layer_top -location [list [expr {$test_x - 1.0}] 0] -force_to_die_boundary
place_pin -pin_name test_mode -layer $pin_layer_top -location [list [expr {$test_x + 1.0}] 0] -force_to_die_boundary

# clock, reset and AHB-Lite south, under the annex
set south {}
foreach pattern {core_rst_n fabric_clk fabric_rst_n ahb_*} {
  foreach port [get_ports $pattern] {
    lappend south [get_name $port]
  }
}
set_io_pin_constraint -pin_names $south -region bottom:$annex_x0-[expr {$die_width - $keepout - 3.0}]

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_top
