# ROUTING AFTER FILL
set_thread_count 8
detailed_route -check_only -output_drc $build_dir/final/drc.rpt
