set sdc_mode shift

# shift clocks
set core_clk_period 10000
set fabric_clk_period 10000

# scan enable is held for the whole shift
set_case_analysis 1 [get_ports scan_en]
# test mode opens the clock gates and holds the SRAM enables and both resets inactive
set_case_analysis 1 [get_ports test_mode]
