set core_period 9.615
set fab_period 20.0
source [file join [file dirname [info script]] btag_common.sdc]

# TEST CONTROLS
# scan_en and test_mode are held static by the tester and have no case
# analysis here, so that the shift paths get their hold repair. Their
# arrival is bounded to one core period.
set_max_delay 9.6 -ignore_clock_latency -from [get_ports {scan_en test_mode}]
set_false_path -hold -from [get_ports {scan_en test_mode}]
