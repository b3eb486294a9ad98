# REPAIR AT GLOBAL ROUTE
# Nets that pass a macro row route around it, far longer than placement estimated, so the drivers are sized and
# buffered again on the router's wires. On R4's routed nets of 0.1 to 0.2 pF the extracted capacitance was 1.14
# times the global-route estimate (median), and sign-off adds 12% at the slow corner, which the layer RC already
# carries. The slew, capacitance and setup margins cover the rest of that spread.
estimate_parasitics -global_routing
set_dont_use $::env(DONT_USE_CELLS)
report_worst_slack -max
report_worst_slack -min
report_tns

repair_design -slew_margin 20 -cap_margin 20 -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

repair_timing -setup -setup_margin 0.2 -repair_tns 100 -max_passes 400 -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -max
report_tns

# Hold after setup, because the routed wires add most of the hold margin that the tree's repair could not see.
repair_timing -hold -hold_margin 0.1 -max_passes 200 -verbose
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
