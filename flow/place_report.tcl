# PLACED TIMING
# Slow corner alone, with the func constraints, placement parasitics and the flow's layer resistances.
set work build/flow
if {[info exists ::env(FLOW_WORK)]} {
  set work $::env(FLOW_WORK)
}
set results $work/results/ihp-sg13g2/lowick_chip/base
set reports $work/reports/ihp-sg13g2/lowick_chip/base
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib

read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
foreach master {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
  read_liberty $sram_lib/${master}_slow_1p08V_125C.lib
}
read_db $results/3_place.odb
read_sdc $::env(LOWICK_SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

# FLOW GATE
# The placed database must be legal, every supply connected and every endpoint constrained.
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS

check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops > $reports/lowick_check_setup.rpt
set setup_file [open $reports/lowick_check_setup.rpt r]
set setup_text [string trim [read $setup_file]]
close $setup_file
if {$setup_text ne ""} {
  puts $setup_text
  error "check_setup found unconstrained or unclocked paths"
}

set report [open $reports/lowick_place_timing.rpt w]
puts $report [format "setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns (ideal clocks)" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
  [sta::time_sta_ui [sta::worst_slack_cmd min]]]
close $report
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end >> $reports/lowick_place_timing.rpt
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 3 >> $reports/lowick_place_timing.rpt
puts [exec head -1 $reports/lowick_place_timing.rpt]
puts "written $reports/lowick_place_timing.rpt"
