# WIRE ESTIMATES
# Estimates follow the kit's Calibre max rules, which the slow corner is
# extracted with. The technology LEF's values give about half the extracted
# capacitance, and repair on them left the routed layout 2.6 ns short.
set_extraction_rules_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
