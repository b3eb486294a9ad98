# The shift constraints are read in a session of their own, because OpenSTA cannot drop the func ones once read.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/4_cts.odb

set ::clock_tree_built 1
read_sdc $::env(LOWICK_SHIFT_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
set_dont_use $::env(DONT_USE_CELLS)

# SCAN ENABLE
# Case analysis holds scan_en in every func stage, so repair_design leaves its 7,700 loads unbuffered until here.
repair_design -verbose

# SHIFT SETUP
# In shift rst_n reaches every reset tree directly against its 8 ns bound, and scan_en reaches the falling-edge TDM
# flops 4 ns after its 16 ns budget ends.
repair_timing -setup -setup_margin 0.05 -verbose

# SHIFT HOLD
# In shift the TDM and ring trees hang on clk behind their clock muxes, so the paths between them and the core tree
# have hold checks that func cuts as crossings.
report_worst_slack -min
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
report_worst_slack -min

detailed_placement
check_placement
write_db $::env(RESULTS_DIR)/4_cts.odb
