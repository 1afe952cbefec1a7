set sdc_mode func

# scan shift is off in functional operation
set_case_analysis 0 [get_ports scan_en]
# test mode is off, so clock gates, SRAM enables and resets follow the logic
set_case_analysis 0 [get_ports test_mode]
