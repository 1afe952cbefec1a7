# the top from the tile's side: six tile columns with their channels, and 1.6 times as wide as high
set tile_master [$db findMaster mti_tile]
set tile_side [expr {double([$tile_master getWidth]) / $dbu}]
set track 0.048

proc snap {value grid {direction down}} {
  set steps [expr {$value / $grid}]
  set steps [expr {$direction eq "up" ? ceil($steps - 1e-9) : floor($steps + 1e-9)}]
  return [expr {round($steps) * $grid}]
}

# die on the grid common to sites and tracks in x, rows and tracks in y
set die_width [snap [expr {2 * $die_margin + $tile_columns * $tile_side + ($tile_columns - 1) * $channel}] 0.432 up]
set die_height [snap [expr {$die_width / $aspect_ratio}] 2.16 up]
set core_x0 [snap $die_margin 0.054 up]
set core_y0 [snap $die_margin 0.27 up]
set core_box [list $core_x0 $core_y0 [expr {$die_width - $core_x0}] [expr {$die_height - $core_y0}]]

# tile origins on the track grid, channels at most the nominal width
set tile_pitch [snap [expr {$tile_side + $channel}] $track]
set tile_x {}
for {set column 0} {$column < $tile_columns} {incr column} {
  lappend tile_x [snap [expr {$core_x0 + $column * $tile_pitch}] $track up]
}
set row3_y [snap $core_y0 $track up]
set row2_y [expr {$row3_y + $tile_pitch}]
set row1_y [snap [expr {$die_height - $core_y0 - $tile_side}] $track]
set band_y0 [expr {$row2_y + $tile_side}]
set band_y1 $row1_y
set band_height [expr {$band_y1 - $band_y0}]

puts [format "die %.3f x %.3f um, tile %.2f um, channel %.3f um, band %.2f um from %.2f to %.2f" \
  $die_width $die_height $tile_side [expr {$tile_pitch - $tile_side}] $band_height $band_y0 $band_y1]
if {$band_height < 45.0} {
  error "outline: the band of $band_height um leaves no room for the cache SRAMs"
}
