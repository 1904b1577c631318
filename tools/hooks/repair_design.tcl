# ELECTRICAL REPAIR
# Nets of ports held by case analysis (scan_en, test_mode) keep all their
# loads unless -case_ports is given, and scan_en drives every scan flop.
repair_design -case_ports {*}$repair_design_options
