# REPAIR AT GLOBAL ROUTE
# Nets that pass a macro row route around it, far longer than placement estimated, so the drivers are sized and
# buffered again on the router's wires. Global route reads setup pessimistic, so no setup margin is added here.
estimate_parasitics -global_routing
set_dont_use $::env(DONT_USE_CELLS)
report_worst_slack -max
report_worst_slack -min
report_tns

repair_design -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

repair_timing -setup -setup_margin 0.0 -repair_tns 100 -max_passes 400 -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -max
report_tns

# Hold after setup, because the routed wires add most of the hold margin that the tree's repair could not see.
repair_timing -hold -hold_margin 0.05 -max_passes 200 -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# ANTENNAS
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
