set core_period 9.615
set fab_period 20.0

# Scan shift and the core reset bypass are off in operation
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] btag_common.sdc]
