# the top also reads its SRAMs and the tile at every corner. the SRAMs have a typical view only, which
# stands for each corner under the derate of the constraints.
rename read_corner_libraries read_cell_corner_libraries
proc read_corner_libraries {corners} {
  read_cell_corner_libraries $corners
  foreach corner $corners {
    foreach macro $::macro_masters {
      read_liberty -corner $corner $::platform/lib/NLDM/$macro.lib
    }
    foreach block $::block_masters {
      read_liberty -corner $corner $::env(BLOCK_VIEW_DIR)/${block}_$corner.lib
    }
  }
}

# clock trunk and h-tree
set trunk_cell BUFx16f_ASAP7_75t_SL
set tap_cell BUFx12f_ASAP7_75t_SL
set trunk_spacing 130.0

# trees below the taps
# a BUFx4 leaf buffer on a spread cluster of 11 sinks gave 72.8 ps of clock slew at TT, and 40 to
# 60 register clock pins went over the sign-off's 60 ps, so the leaves start at BUFx8
set clock_buffers {BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_root BUFx16f_ASAP7_75t_SL
set clock_max_skew 30
set clock_sink_cluster 24
set balance_cell BUFx4_ASAP7_75t_L
set balance_stage_delay 28.0

# repair behind the tree
set corners {ss ff}
set tree_setup_margin 10
set tree_hold_margin 10

# routing
set layer_adjustment 0.20
# the overflow on the first routes lay across the band's strips, over the cache SRAMs and in the
# channels beside the tiles' pin columns, by one to three tracks on each edge where free tracks
# remained. the top's cells are sparse (7% utilization), so every layer keeps half the reserve.
set layer_adjustments {M2-M7 0.10}
# with that reserve the router stops at 25 to 70 edges one track over it, each with free tracks
# left, at the tiles' pin columns and over the cache SRAMs. a layout with 25 such tracks routed in
# detail without a violation in two minutes. detailed routing may start with up to this many such
# tracks, about one in 90,000 of the die's, never with an edge short of tracks.
set route_overflow_reserve 200
# the full design repair on the global routes buffers some 44,000 nets into or over the tiles and
# crowds the band, so only nets that break a slew or capacitance limit are repaired there.
set route_design_repair limits
set route_setup_margin 5
set route_hold_margin 8
# core-clocked data inputs without exceptions of their own, repaired for hold in the ECO stage only
set port_hold_on_extraction {ray_valid ray_data* res_ready fetch_req_ready fetch_ret_valid fetch_ret_data* scan_in*}
set fill_cells {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5}

# ECO on the routed top: port buffers, slew, then setup and hold on the extracted wires
set eco_port_buffer BUFx3_ASAP7_75t_SL
set eco_setup_margin 20
set eco_hold_margin 10
set final_source 8_eco

# final reports
set final_corners {ss tt ff}
