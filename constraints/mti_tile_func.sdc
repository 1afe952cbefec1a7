# scan shift is off in functional operation
set_case_analysis 0 [get_ports scan_en]
# test mode is off, so the clock gates follow their enables
set_case_analysis 0 [get_ports test_mode]
