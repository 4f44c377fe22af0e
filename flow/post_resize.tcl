# After repair after placement

# Hold scan_mode again, as the SDC does
set_case_analysis 0 [get_ports scan_mode]
global_connect
