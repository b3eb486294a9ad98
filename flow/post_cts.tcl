# The constraints are read again once the tree exists, so that repair sees propagated clocks.
set ::clock_tree_built 1
read_sdc $::env(LOWICK_SDC)
set_propagated_clock [all_clocks]
source /opt/signoff/sdc.tcl
estimate_parasitics -placement

# Hook scripts are sourced inside a procedure, so what the procedures below share is global.
set block [ord::get_db_block]
set ::dbu [$block getDbUnitsPerMicron]

proc slow_clock_arrival {pin_name} {
  sta::worst_slack_cmd max
  set vertex [lindex [[sta::find_pin $pin_name] vertices] 0]
  set corners [lindex [dict values [::clock_arrival::at_vertex $vertex rise]] 0]
  return [dict get $corners slow]
}

proc centre_of {iterms} {
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found pin_x pin_y
    set x [expr {$x + $pin_x}]
    set y [expr {$y + $pin_y}]
  }
  return [list [expr {$x / [llength $iterms] / $::dbu}] [expr {$y / [llength $iterms] / $::dbu}]]
}

# Buffers go in front of clock pins until each group of pins arrives no earlier than its target less the tolerance.
# The first round puts one buffer in front of every group and measures its step, and the next rounds add what that
# step says is missing, rounded down, so the timing is updated a few times in all and not once for each buffer.
proc delay_clock_pins {groups} {
  set state {}
  foreach group $groups {
    lassign $group pins target tolerance location stem
    dict set state $stem [list [slow_clock_arrival [lindex $pins 0]] 0 0.0]
  }
  for {set round 0} {$round < 4} {incr round} {
    set inserted 0
    foreach group $groups {
      lassign $group pins target tolerance location stem
      lassign [dict get $state $stem] start added step
      set now [slow_clock_arrival [lindex $pins 0]]
      if {$now >= $target - $tolerance || $added >= 24} {
        continue
      }
      if {$added == 0} {
        set count 1
      } else {
        set step [expr {max(0.02e-9, ($now - $start) / $added)}]
        set count [expr {max(1, int(($target - $now) / $step))}]
      }
      for {set index 0} {$index < $count} {incr index} {
        insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [lmap pin $pins { sta::find_pin $pin }] -location $location \
          -buffer_name ${stem}_$added -net_name ${stem}_net_$added
        incr added
      }
      dict set state $stem [list $start $added $step]
      incr inserted $count
    }
    if {$inserted == 0} {
      break
    }
    estimate_parasitics -placement
  }
  set result {}
  foreach group $groups {
    lassign $group pins target tolerance location stem
    lassign [dict get $state $stem] start added step
    dict set result $stem [list $start [slow_clock_arrival [lindex $pins 0]] $added]
  }
  return $result
}

# CLOCK LEAVES
# The tree builder places some branch and leaf buffers hundreds of microns from part of their sinks, where a cluster
# centre fell inside a macro row and legalization moved the buffer out of it. On every clock net, the register, gate
# and SRAM sinks farther than 150 um from the driver are grouped on a 150 um grid and each group gets a buffer of its
# own. The tree's own buffers stay where the builder spaced them. The buffer goes
# on the group's sink nearest to the group's centre, which is a legal spot, so that legalization leaves it there.
set far_groups 0
set far_sinks 0
foreach inst [$block getInsts] {
  if {![regexp {^(clkbuf_|clock_leaf_)} [$inst getName]]} {
    continue
  }
  set output [lindex [lmap iterm [$inst getITerms] { if {[$iterm isOutputSignal]} { set iterm } else continue }] 0]
  lassign [centre_of [list $output]] driver_x driver_y
  set groups [dict create]
  foreach iterm [[$output getNet] getITerms] {
    set sink [$iterm getInst]
    if {![$iterm isInputSignal] || [regexp {^(clkbuf_|clock_leaf_|clkload)} [$sink getName]]
        || [[$sink getMaster] getName] eq "sg13g2_antennanp"} {
      continue
    }
    lassign [centre_of [list $iterm]] sink_x sink_y
    if {abs($sink_x - $driver_x) + abs($sink_y - $driver_y) < 150.0} {
      continue
    }
    dict lappend groups "[expr {int($sink_x / 150)}],[expr {int($sink_y / 150)}]" $iterm
  }
  dict for {cell sinks} $groups {
    lassign [centre_of $sinks] group_x group_y
    set nearest [lindex $sinks 0]
    set nearest_distance 1e9
    foreach iterm $sinks {
      lassign [centre_of [list $iterm]] sink_x sink_y
      set distance [expr {abs($sink_x - $group_x) + abs($sink_y - $group_y)}]
      if {$distance < $nearest_distance} {
        set nearest $iterm
        set nearest_distance $distance
      }
    }
    lassign [centre_of [list $nearest]] spot_x spot_y
    set pins [lmap iterm $sinks { sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }]
    insert_buffer -buffer_cell sg13g2_buf_16 -load_pins $pins -location [list $spot_x $spot_y] \
      -buffer_name clock_leaf_$far_groups -net_name clock_leaf_net_$far_groups
    incr far_groups
    incr far_sinks [llength $sinks]
  }
}
puts "post_cts: $far_sinks clock sinks more than 150 um from their driver, in $far_groups groups, got a buffer beside them"
estimate_parasitics -placement

# SRAM CLOCKS
# The tree builder gives the SRAMs a shallow tree of their own, which clocks them more than 1 ns before their
# registers. Buffers go in front of each SRAM's clock pins until it leads the registers that drive and capture it by
# 0.5 to 0.6 ns at the slow corner on placement estimates. Routing moved the leads by -0.18 to +0.10 ns in R4, so
# the routed leads stay inside the 0.3 to 0.7 ns window of the specification.
set sram_lead 0.5e-9
set sram_tolerance 0.1e-9

set sram_groups {}
set sram_means {}
foreach inst [$block getInsts] {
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
  set location [centre_of [list [$inst findITerm A_CLK]]]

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
  set stem sram_clock_delay_[regsub -all {[^A-Za-z0-9]} $name _]
  lappend sram_groups [list $clock_pins [expr {$register_mean - $sram_lead}] $sram_tolerance $location $stem]
  dict set sram_means $stem [list $name [llength $times] $register_mean]
}
set sram_report [open $::env(REPORTS_DIR)/lowick_sram_clocks.rpt w]
dict for {stem result} [delay_clock_pins $sram_groups] {
  lassign $result start final added
  lassign [dict get $sram_means $stem] name count register_mean
  puts $sram_report [format "%-28s %3d registers at %.3f ns, SRAM from %.3f to %.3f ns (lead %.3f ns), %d buffers" \
    $name $count [expr {$register_mean * 1e9}] [expr {$start * 1e9}] [expr {$final * 1e9}] \
    [expr {($register_mean - $final) * 1e9}] $added]
}
close $sram_report
puts [read [open $::env(REPORTS_DIR)/lowick_sram_clocks.rpt]]

# PORT REGISTERS
# Sign-off holds the registers on clk's port paths to within 0.5 ns of the clock's mean arrival. Early ones, such as
# scan chain ends that the tree reaches first, get buffers in front of their clock pins. The TDM and ring clocks
# allow 2% of their long periods.
set port_tolerance 0.3e-9
set data_inputs [lmap port [all_inputs] {
  set name [get_full_name $port]
  if {[regexp {^(clk|tdm_bclk|ring_clk|rst_n|test_mode|scan_en)$} $name]} continue
  set port
}]
set port_pins {}
foreach path [find_timing_paths -from $data_inputs -group_path_count 1000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
  dict set port_pins [get_full_name [get_property $path endpoint]] 1
}
foreach path [find_timing_paths -to [all_outputs] -group_path_count 1000 -endpoint_path_count 1] {
  set start [get_property $path startpoint]
  dict set port_pins [get_full_name $start] 1
}
set port_groups {}
set port_means {}
foreach clock_name {clk} {
  set mean [expr {[mean_clock_arrival $clock_name slow] * 1e-9}]
  foreach pin_name [dict keys $port_pins] {
    set register [string range $pin_name 0 [string last / $pin_name]-1]
    set clock_pin [sta::find_pin $register/CLK]
    if {$clock_pin eq "NULL" || $clock_pin eq ""} {
      continue
    }
    set arrivals [::clock_arrival::at_vertex [lindex [$clock_pin vertices] 0] rise]
    if {![dict exists $arrivals $clock_name slow] || [dict get $arrivals $clock_name slow] >= $mean - $port_tolerance} {
      continue
    }
    set location [centre_of [list [sta::sta_to_db_pin $clock_pin]]]
    set stem port_clock_delay_[regsub -all {[^A-Za-z0-9]} $register _]
    lappend port_groups [list [list $register/CLK] $mean 0.15e-9 $location $stem]
    dict set port_means $stem [list $clock_name $register $mean]
  }
}
set port_report [open $::env(REPORTS_DIR)/lowick_port_clocks.rpt w]
if {[llength $port_groups]} {
  dict for {stem result} [delay_clock_pins $port_groups] {
    lassign $result start final added
    lassign [dict get $port_means $stem] clock_name register mean
    puts $port_report [format "%-10s %-60s from %.3f to %.3f ns against a mean of %.3f ns, %d buffers" \
      $clock_name $register [expr {$start * 1e9}] [expr {$final * 1e9}] [expr {$mean * 1e9}] $added]
  }
}
close $port_report
puts [read [open $::env(REPORTS_DIR)/lowick_port_clocks.rpt]]

# REPAIR
repair_timing_helper
detailed_placement
