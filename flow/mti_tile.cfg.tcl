# libraries
set vt_list {LVT RVT SLVT}
set macro_masters {}
set block_masters {}

# floorplan
set utilization 0.58
# the outline that the first synthesis gave at 58% is held, because the top and the macro's outline
# limit rest on it. the netlist without tied-input gates is 3.3% larger, so the tile starts at 60%
set tile_side 84.936
set core_margin 0.54
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25
set macro_halo 2.0

# a side of an odd number of half M4 pitches keeps a copy mirrored about x on the top's M4 tracks
set side_step 0.048
set side_offset 0.024

# routing
set signal_layers M2-M5
set clock_layers M4-M5
set pin_layer_horizontal M4
set pin_layer_vertical M5

# power grid: straps as layer, width, spacing, pitch and offset
set rail_width 0.018
set straps {M5 0.12 0.072 2.16 1.0}
set strap_connects {M2 M5 {}}
set macro_grids {}
set supply_pin_layers M5

# placement
set place_density 0.70
set scan_chains 2
set scan_exclude {}
set setup_margin 0
# hold is repaired with ideal clocks here and again behind the clock tree, so the margin stays small
set hold_margin 5
set scan_column_width 4.0
set macro_orientations {}

# pins held at release 1.0's places, from the table of that release's abstract
set held_pins checks/release_1_0/mti_tile_pins.csv
