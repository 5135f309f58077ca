# FAILING ENDS
report_failing_paths -format tsv -max_count 40 -file $build_dir/place/failing.tsv
