# REPAIR AT GLOBAL ROUTE
# Nets that pass a macro row route around it, far longer than placement estimated, so the drivers are sized and
# buffered again on the router's wires. On R4's routed nets of 0.1 to 0.2 pF the extracted capacitance was 1.14
# times the global-route estimate (median), and sign-off adds 12% at the slow corner, which the layer RC already
# carries. The slew, capacitance and setup margins cover the rest of that spread.
estimate_parasitics -global_routing
set_dont_use $::env(DONT_USE_CELLS)

# The incremental routes keep the capacity that flow/fastroute.tcl holds back on each layer (65% of Metal2), so a
# repair step can leave a few global cells over it where the full route left none (the route after hold repair
# stopped on GRT-0116 in R16's first try). Each is allowed to finish over capacity, its overflow is printed from
# its congestion report where the router writes one, and the detailed router, which has the held-back tracks,
# clears it. R16's incremental routes wrote no report, so their overflow is not known; its detailed route had to
# clear whatever there was.
proc report_overflow {step} {
  set path $::env(REPORTS_DIR)/grt_incremental_$step.rpt
  if {![file exists $path]} {
    puts "post_grt: incremental route $step wrote no congestion report, so its overflow is not known"
    return
  }
  set file [open $path]
  set markers [regexp -all {violation type:} [read $file]]
  close $file
  puts "post_grt: incremental route $step leaves $markers global cells over capacity ($path)"
}
report_worst_slack -max
report_worst_slack -min
report_tns

repair_design -slew_margin 20 -cap_margin 20 -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/grt_incremental_1.rpt
report_overflow 1
estimate_parasitics -global_routing

repair_timing -setup -setup_margin 0.2 -repair_tns 100 -max_passes 400 -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/grt_incremental_2.rpt
report_overflow 2
estimate_parasitics -global_routing
report_worst_slack -max
report_tns

# Hold after setup, because the routed wires add most of the hold margin that the tree's repair could not see.
repair_timing -hold -hold_margin 0.1 -max_passes 200 -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/grt_incremental_3.rpt
report_overflow 3
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# ANTENNAS
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
