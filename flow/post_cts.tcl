# Port budgets move to the registers' mean clock arrival once the tree exists, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(LOWICK_SDC)
estimate_parasitics -placement

# SRAM CLOCKS
# The tree builder gives the SRAMs a shallow tree of their own, which clocks them more than 1 ns before their
# registers. Buffers go in front of each SRAM's clock pins until it leads the registers that drive and capture it by
# about 0.5 ns at the slow corner. That lead is the read margin and most of the input hold that the SRAM needs.
set sram_lead 0.5e-9
set sram_tolerance 0.1e-9

proc slow_clock_arrival {pin_name} {
  sta::worst_slack_cmd max
  set vertex [lindex [[sta::find_pin $pin_name] vertices] 0]
  set corners [lindex [dict values [::clock_arrival::at_vertex $vertex rise]] 0]
  return [dict get $corners slow]
}

set sram_report [open $::env(REPORTS_DIR)/lowick_sram_clocks.rpt w]
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set clock_pins {}
  foreach iterm [$inst getITerms] {
    if {[string match *CLK [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend clock_pins "$name/[[$iterm getMTerm] getName]"
    }
  }
  lassign [[$inst findITerm A_CLK] getAvgXY] found pin_x pin_y
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set location [list [expr {double($pin_x) / $dbu}] [expr {double($pin_y) / $dbu}]]

  set sram_pins [get_pins -of_objects [get_cells $name]]
  set registers [concat \
    [get_fanin -to [get_pins $sram_pins -filter "direction == input"] -flat -startpoints_only -only_cells] \
    [get_fanout -from [get_pins $sram_pins -filter "direction == output"] -flat -endpoints_only -only_cells]]
  set times {}
  foreach register $registers {
    if {[string match sg13g2_*df* [get_property $register ref_name]]} {
      lappend times [slow_clock_arrival "[get_full_name $register]/CLK"]
    }
  }
  set register_mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set target [expr {$register_mean - $sram_lead}]
  set start [slow_clock_arrival [lindex $clock_pins 0]]

  set added 0
  while {[slow_clock_arrival [lindex $clock_pins 0]] < $target - $sram_tolerance && $added < 16} {
    insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [get_pins $clock_pins] -location $location \
      -buffer_name sram_clock_delay_[regsub -all {[^A-Za-z0-9]} $name _]_$added -net_name sram_clock_$added
    estimate_parasitics -placement
    incr added
  }
  set final [slow_clock_arrival [lindex $clock_pins 0]]
  puts $sram_report [format "%-28s %3d registers at %.3f ns, SRAM from %.3f to %.3f ns (lead %.3f ns), %d buffers" \
    $name [llength $times] [expr {$register_mean * 1e9}] [expr {$start * 1e9}] [expr {$final * 1e9}] \
    [expr {($register_mean - $final) * 1e9}] $added]
}
close $sram_report
puts [read [open $::env(REPORTS_DIR)/lowick_sram_clocks.rpt]]

# REPAIR
repair_timing_helper
detailed_placement
