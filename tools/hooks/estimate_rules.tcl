# WIRE ESTIMATES
# Estimates and repairs before extraction follow the kit's rules for the
# largest wire load.
set_extraction_rules_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
