set eco_input $::env(TIMING_DB)
set eco_parasitics $::env(TIMING_PARASITICS)
source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/report.tcl

release_report $::env(TIMING_REPORT)
