# clock
if {![info exists core_clk_period]} {
    set core_clk_period 1000
}

create_clock -name core_clk -period $core_clk_period [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# drivers and loads
set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [get_ports core_clk]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 6 [all_outputs]

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]

# leaf and ray inputs from the repeater registers. one repeater set at the middle of the tile rows
# reaches the farthest tile, 300 to 375 um away, in up to about 650 ps at SS, so the tile captures
# these inputs within the rest of the cycle.
set leaf_inputs [get_ports {tile_index* leaf_* ray_*}]
set_input_delay {*}$core_edge -max 650 $leaf_inputs
# the repeater registers launch at the tiles' register time, so these inputs change no earlier than
# one clock-to-output and one stage after it: 40 ps at FF in every tile but the nearest, whose few
# earlier branches the top pads
set_input_delay {*}$core_edge -min 40 $leaf_inputs

# quarter results to the hit tree registers
set hit_outputs [get_ports {hit hit_*}]
set_output_delay {*}$core_edge -max 500 $hit_outputs
set_output_delay {*}$core_edge -min 0 $hit_outputs

# scan and test
set test_inputs [get_ports {scan_en test_mode scan_in*}]
set_input_delay {*}$core_edge -max [expr {0.40 * $core_clk_period}] $test_inputs
set_input_delay {*}$core_edge -min 0 $test_inputs
set_output_delay {*}$core_edge -max [expr {0.50 * $core_clk_period}] [get_ports scan_out*]
set_output_delay {*}$core_edge -min 0 [get_ports scan_out*]
