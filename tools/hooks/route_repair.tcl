# ROUTED TIMING REPAIR
# Each round extracts with the slow rules and routes the changed nets again.
repair_routed_timing \
    -setup_margin 0.05 \
    -hold_margin 0.05 \
    -extract_args [list -ext_model_file $rules_dir/rules.openrcx.sky130A.max.calibre]
