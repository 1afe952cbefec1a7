# clock tree
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_root BUFx16f_ASAP7_75t_SL
set clock_max_skew 30
set clock_sink_cluster 24

# repair behind the tree
set corners {ss ff}
set tree_setup_margin 20
set tree_hold_margin 10

# routing
set layer_adjustment 0.20
# global route counts overflow against the capacity less this 20% reserve. the tile without tied-input
# gates left 4 such tracks over the reserve at 65.7%, each on an edge with free tracks. detailed routing
# may start with up to this many, never with an edge short of tracks
set route_overflow_reserve 20
set route_setup_margin 20
set route_hold_margin 8
set fill_cells {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5}

# final reports
set final_corners {ss tt ff}
