set eco_input $::env(TIMING_DB)
source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/report.tcl

set out_dir $::env(TIMING_OUT)
file mkdir $out_dir
extract_corners $out_dir/btag
release_report $out_dir/timing.txt
