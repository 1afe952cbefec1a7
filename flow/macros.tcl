# macros of the top by query: tiles in three rows, SRAMs in the band, and the keep-out

proc macro_instances {block master_name} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap item [lsort -dictionary -index 0 $found] {lindex $item 1}]
}

proc lock_macro {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus LOCKED
}

# tiles in the order of their index; row 1 north of the band is mirrored about x
set tiles [macro_instances $block mti_tile]
set row_y [dict create 1 $row1_y 2 $row2_y 3 $row3_y]
set slots {}
foreach slot $tile_slots {
  lassign $slot row column
  lappend slots [list [lindex $tile_x $column] [dict get $row_y $row] [expr {$row == 1 ? "MX" : "R0"}]]
}
if {[llength $tiles] != [llength $slots]} {
  error "macros: [llength $tiles] tiles for [llength $slots] places"
}
foreach tile $tiles slot $slots {
  lock_macro $tile {*}$slot
}

# cache SRAMs in pairs whose pin edges face a shared channel, centred in the band
set caches [macro_instances $block fakeram_256x64]
set cache_master [$db findMaster fakeram_256x64]
set cache_width [expr {double([$cache_master getWidth]) / $dbu}]
set cache_height [expr {double([$cache_master getHeight]) / $dbu}]
set pairs [expr {[llength $caches] / 2}]
set row_width [expr {$pairs * (2 * $cache_width + $sram_channel) + ($pairs - 1) * $sram_gap}]
if {[llength $caches] % 2} {
  set row_width [expr {$row_width + $sram_channel + $cache_width}]
}
set x [snap [expr {($die_width - $row_width) / 2}] $track]
set y [snap [expr {$band_y0 + ($band_height - $cache_height) / 2}] $track]
foreach {left right} $caches {
  if {$right eq ""} {
    set x [snap [expr {$x - $sram_gap + $sram_channel}] $track up]
    lock_macro $left $x $y R0
    break
  }
  lock_macro $left $x $y MY
  set x [snap [expr {$x + $cache_width + $sram_channel}] $track up]
  lock_macro $right $x $y R0
  set x [snap [expr {$x + $cache_width + $sram_gap}] $track up]
}

# ray record files near the ray input, two pairs around a channel
set records [macro_instances $block fakeregfile_32x46]
set record_master [$db findMaster fakeregfile_32x46]
set record_width [expr {double([$record_master getWidth]) / $dbu}]
set record_height [expr {double([$record_master getHeight]) / $dbu}]
set x0 [snap [expr {$core_x0 + $record_offset}] $track up]
set x1 [snap [expr {$x0 + $record_width + $record_channel}] $track up]
set y [snap [expr {$band_y0 + $band_height / 2 - $record_height - $sram_gap / 2}] $track]
foreach {left right} $records {
  lock_macro $left $x0 $y MY
  if {$right ne ""} {
    lock_macro $right $x1 $y R0
  }
  set y [snap [expr {$y + $record_height + $sram_gap}] $track up]
}

# keep-out for the monitor at the south-east corner, closed to cells, rows and wires
set keepout_box [list [expr {$die_width - $keepout}] 0 $die_width $keepout]
set keepout_dbu [lmap value $keepout_box {expr {round($value * $dbu)}}]
odb::dbBlockage_create $block {*}$keepout_dbu
lassign $keepout_dbu keepout_x0 - - keepout_y1
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $keepout_y1 || [$box xMax] <= $keepout_x0} {
    continue
  }
  lassign [$row getOrigin] x y
  set spacing [$row getSpacing]
  set row_args [list [$row getName] [$row getSite] $x $y [$row getOrient] [$row getDirection]]
  odb::dbRow_destroy $row
  odb::dbRow_create $block {*}$row_args [expr {($keepout_x0 - $x) / $spacing}] $spacing
}
set tech [ord::get_db_tech]
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    odb::dbObstruction_create $block $layer {*}$keepout_dbu
  }
}
