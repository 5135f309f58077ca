set core_period 40.0
set fab_period 40.0

# Both clocks come from the tester while the chains shift, with the core reset bypassed
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] btag_common.sdc]
