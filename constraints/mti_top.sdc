# the mode files set sdc_mode; the flow reads this file alone
if {![info exists sdc_mode]} {
    set sdc_mode flow
}

# clocks
if {![info exists core_clk_period]} {
    set core_clk_period 1000
}
if {![info exists fabric_clk_period]} {
    set fabric_clk_period 2500
}

create_clock -name core_clk -period $core_clk_period [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

create_clock -name fabric_clk -period $fabric_clk_period [get_ports fabric_clk]
set_clock_uncertainty -setup 75 [get_clocks fabric_clk]
set_clock_uncertainty -hold 8 [get_clocks fabric_clk]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# the SRAMs have a typical view only, so they take twice the derate
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeregfile_32x46}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# drivers and loads
set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [get_ports {core_clk fabric_clk}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 6 [all_outputs]

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]
set fabric_edge [at_mean_arrival fabric_clk]

# ray port
set ray_inputs [get_ports {ray_valid ray_data*}]
set_input_delay {*}$core_edge -max 400 $ray_inputs
set_input_delay {*}$core_edge -min 0 $ray_inputs
set_output_delay {*}$core_edge -max 400 [get_ports ray_ready]
set_output_delay {*}$core_edge -min 0 [get_ports ray_ready]

# result port
set result_outputs [get_ports {res_valid res_data*}]
set_input_delay {*}$core_edge -max 450 [get_ports res_ready]
set_input_delay {*}$core_edge -min 0 [get_ports res_ready]
set_output_delay {*}$core_edge -max 450 $result_outputs
set_output_delay {*}$core_edge -min 0 $result_outputs

# fetch ports
set fetch_inputs [get_ports {fetch_req_ready fetch_ret_valid fetch_ret_data*}]
set fetch_outputs [get_ports {fetch_req_valid fetch_req_addr* fetch_ret_ready}]
set_input_delay {*}$core_edge -max 550 $fetch_inputs
set_input_delay {*}$core_edge -min 0 $fetch_inputs
set_output_delay {*}$core_edge -max 500 $fetch_outputs
set_output_delay {*}$core_edge -min 0 $fetch_outputs

# ahb-lite slave and its reset
set ahb_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready fabric_rst_n}]
set ahb_outputs [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp}]
set_input_delay {*}$fabric_edge -max 1000 $ahb_inputs
set_input_delay {*}$fabric_edge -min 0 $ahb_inputs
set_output_delay {*}$fabric_edge -max 1000 $ahb_outputs
set_output_delay {*}$fabric_edge -min 0 $ahb_outputs

# test controls
set test_inputs [get_ports {scan_en test_mode}]
set_input_delay {*}$core_edge -max [expr {0.20 * $core_clk_period}] $test_inputs
set_input_delay {*}$core_edge -min 0 $test_inputs

# scan chains 0 to 31 on core_clk, chain 32 on fabric_clk
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 32} {incr chain} {
    lappend core_scan_in [get_ports "scan_in\[$chain\]"]
    lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_edge -max [expr {0.40 * $core_clk_period}] $core_scan_in
set_input_delay {*}$core_edge -min 0 $core_scan_in
set_output_delay {*}$core_edge -max [expr {0.45 * $core_clk_period}] $core_scan_out
set_output_delay {*}$core_edge -min 0 $core_scan_out
set_input_delay {*}$fabric_edge -max [expr {0.40 * $fabric_clk_period}] [get_ports {scan_in[32]}]
set_input_delay {*}$fabric_edge -min 0 [get_ports {scan_in[32]}]
set_output_delay {*}$fabric_edge -max [expr {0.45 * $fabric_clk_period}] [get_ports {scan_out[32]}]
set_output_delay {*}$fabric_edge -min 0 [get_ports {scan_out[32]}]

# scan_in is sampled only while scan_en is high and scan_out is read only by the tester, both in shift
# mode, whose 10 ns periods this file times in the shift mode. outside it their setup paths across the
# die to the tile chains are not real, so setup is cut there and hold is kept.
if {$sdc_mode ne "shift"} {
    set_false_path -setup -from [get_ports scan_in*]
    set_false_path -setup -to [get_ports scan_out*]
}

# scan_en and test_mode are held at 0 in the functional mode and change only in test, whose clocks run
# at the shift mode's 10 ns. the flow leaves both free, so that their trees get slew and hold repair
# (a constant net has no slew in the flow's timer), and gives their setup those ten core periods
# instead of one, with hold on the launching edge.
if {$sdc_mode eq "flow"} {
    set_multicycle_path -setup 10 -from [get_ports {scan_en test_mode}]
    set_multicycle_path -hold 9 -from [get_ports {scan_en test_mode}]
}

# core_rst_n is asynchronous and feeds only the reset synchronizer. its release is bounded to one core
# period instead of being timed to an edge, and hold against an unrelated edge is not checked.
set_max_delay -ignore_clock_latency -from [get_ports core_rst_n] $core_clk_period
set_false_path -hold -from [get_ports core_rst_n]

# the two clocks are asynchronous. every crossing passes a synchronizer or carries a word held under the
# request and acknowledge handshake, so each is bounded to one period of the capturing clock. a held word
# then settles before the synchronized request or acknowledge that qualifies it.
set_max_delay -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk] $core_clk_period
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk] $fabric_clk_period
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]

# fabric_rst_n also reaches the core status synchronizer directly. the bound adds one core period to
# the AHB budget that the pin already takes in the fabric cycle.
set_max_delay -ignore_clock_latency -from [get_ports fabric_rst_n] -to [get_clocks core_clk] [expr {1000 + $core_clk_period}]
