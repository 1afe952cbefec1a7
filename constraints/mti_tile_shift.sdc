# shift clock
set core_clk_period 10000

# scan enable is held for the whole shift
set_case_analysis 1 [get_ports scan_en]
# test mode opens every clock gate
set_case_analysis 1 [get_ports test_mode]
