# The shift constraints are read in a session of their own, because OpenSTA cannot drop the func ones once read.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/4_cts.odb

set ::clock_tree_built 1
read_sdc $::env(LOWICK_SHIFT_SDC)
set_propagated_clock [all_clocks]
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement
set_dont_use $::env(DONT_USE_CELLS)

# SCAN ENABLE
# Case analysis holds scan_en in every func stage, so repair_design leaves its 7,700 loads unbuffered until here.
# The falling-edge TDM transmitter flops get a branch of their own from the pad, because they must see scan_en half
# a shift period after the 16 ns board budget, while the rising-edge flops need hold delay on theirs.
set block [ord::get_db_block]
set falling_pins {}
set x_sum 0
set y_sum 0
foreach iterm [[[[$block findInst u_pad_scan_en] findITerm p2c] getNet] getITerms] {
  set inst [$iterm getInst]
  if {[string match u_core.u_tdm_tx.* [$inst getName]] && [$iterm isInputSignal]} {
    lappend falling_pins [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
    lassign [$inst getLocation] x y
    incr x_sum $x
    incr y_sum $y
  }
}
if {[llength $falling_pins] < 100} {
  error "shift repair: only [llength $falling_pins] scan enables found in the TDM transmitter"
}
set dbu [$block getDbUnitsPerMicron]
set branch_x [expr {double($x_sum) / [llength $falling_pins] / $dbu}]
set branch_y [expr {double($y_sum) / [llength $falling_pins] / $dbu}]
insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $falling_pins -location [list $branch_x $branch_y] \
  -buffer_name scan_en_tdm_tx -net_name scan_en_tdm_tx
puts "shift repair: [llength $falling_pins] TDM transmitter scan enables on their own branch at $branch_x $branch_y"
repair_design -verbose

# SHIFT SETUP
# In shift rst_n reaches every reset tree directly against its 8 ns bound, and scan_en reaches the falling-edge TDM
# flops 4 ns after its 16 ns budget ends. The margin covers what routing took from these paths in R4 (about 0.5 ns).
repair_timing -setup -setup_margin 0.5 -verbose

# SHIFT HOLD
# In shift the TDM and ring trees hang on clk behind their clock muxes, so the paths between them and the core tree
# have hold checks that func cuts as crossings.
report_worst_slack -min
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
report_worst_slack -min

detailed_placement
check_placement
write_db $::env(RESULTS_DIR)/4_cts.odb
