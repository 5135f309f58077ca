# ROUTING AFTER FILL
set_thread_count $::env(ROUTE_THREADS)
detailed_route -check_only -output_drc $build_dir/final/drc.rpt
