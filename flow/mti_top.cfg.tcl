# libraries
set vt_list {LVT RVT SLVT}
set macro_masters {fakeram_256x64 fakeregfile_32x46}
set block_masters {mti_tile}

# floorplan
set aspect_ratio 1.6
set die_margin 5.0
set channel 10.0
set tile_columns 6
# row and column of tile k: each group of four that the first level of the hit tree merges stands together
set tile_slots {
  {1 0} {1 1} {2 0} {2 1}
  {1 2} {1 3} {2 2} {2 3}
  {1 4} {1 5} {2 4} {2 5}
  {3 0} {3 1} {3 2} {3 3}
}
set keepout 20.0
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25
set macro_halo 2.0
set sram_channel 12.0
set sram_gap 3.0
set record_offset 30.0
set record_channel 8.0

# routing
set signal_layers M2-M7
set clock_layers M4-M7
set pin_layer_horizontal M4
set pin_layer_vertical M5
set pin_layer_top M7

# power grid: straps as layer, width, spacing, pitch and offset
set rail_width 0.018
set straps {
  M5 0.12 0.072 5.4 2.0
  M6 0.288 0.096 5.4 2.5
  M7 0.544 0.128 10.8 3.0
  M8 1.6 1.0 10.8 5.0
  M9 1.6 1.0 10.8 10.0
}
# M8 and M9 carry no signals. the sign-off's drop analysis read 2.6% on VDD and 2.9% on VSS around
# the record files at the band's west end, where 6 mA ran along M8 between the M9 straps, so both
# are twice as dense as at first (21.6 um). the M9 straps are the supply pins.
set strap_connects {
  M2 M5 {}
  M5 M6 {}
  M6 M7 {0.34 0.08}
  M7 M8 {}
  M8 M9 0.114
}
set macro_grids {
  tile_grid mti_tile M5 M6
  cache_grid fakeram_256x64 M4 M5
  record_grid fakeregfile_32x46 M4 M5
}
# the record files are 6 um wide, so one strap of each net crossed them and the sign-off's drop
# analysis fed each through a single via and 1.8 um of its M4 pin (34.5 mV). straps of their own at
# 1.08 um take every pin stripe at several points.
set macro_straps {
  record_grid M5 0.12 0.42 1.08 0.3 M6
}
set supply_pin_layers M9

# placement
set place_density 0.60
set scan_chains 33
set scan_exclude {*sync.stage* *u_core_reset.stage*}
set scan_column_width 8.0
set repeater_width 220.0
set setup_margin 0
# hold is repaired with ideal clocks here and again behind the clock tree, so the margin stays small
set hold_margin 5
set macro_orientations {mti_tile {R0 MX} fakeram_256x64 {R0 MY} fakeregfile_32x46 {R0 MY}}

# pins held at release 1.0's places, from the table of that release's abstract
set held_pins checks/release_1_0/mti_top_pins.csv
