set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set chain_count 4

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Source of a clock net and whether it arrives inverted, traced back through buffers, inverters and clock gates.
proc clock_source {net} {
  set inverted 0
  while {1} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      error "scan_stitch.tcl: clock net [$net getName] has no driving cell"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    switch -glob $master {
      sg13g2_IOPadIn -
      sg13g2_mux2_* {
        return [list [$inst getName] $inverted]
      }
      sg13g2_slgcp_* {
        set net [[$inst findITerm CLK] getNet]
      }
      sg13g2_inv_* {
        set inverted [expr {!$inverted}]
        set net [[$inst findITerm A] getNet]
      }
      sg13g2_buf_* {
        set net [[$inst findITerm A] getNet]
      }
      default {
        error "scan_stitch.tcl: clock net [$net getName] is driven by a $master ([$inst getName])"
      }
    }
  }
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "scan_[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

proc first_stage {inst} {
  return [string match *stage1_reg* [$inst getName]]
}

# Snake through bands of the core, west to east and back, so that neighbours in a chain are neighbours on the die.
proc snake_order {flops band_height} {
  set keyed {}
  foreach flop $flops {
    lassign [$flop getLocation] x y
    set band [expr {$y / $band_height}]
    lappend keyed [list $flop $band [expr {$band % 2 ? -$x : $x}]]
  }
  set sorted [lsort -integer -index 1 -decreasing [lsort -integer -index 2 $keyed]]
  return [lmap entry $sorted { lindex $entry 0 }]
}

# A chain segment must not end on a synchronizer's first stage, whose output would then reach a port or a latch
# outside the scan multiplexers.
proc settle_tail {flops} {
  for {set index [expr {[llength $flops] - 1}]} {$index >= 0} {incr index -1} {
    if {![first_stage [lindex $flops $index]]} {
      return [concat [lreplace $flops $index $index] [list [lindex $flops $index]]]
    }
  }
  error "scan_stitch.tcl: a chain segment holds only synchronizer first stages"
}

# CLOCK DOMAINS
set domains [dict create core {} tdm_fall {} tdm_rise {} ring {}]
set domain_names {
  {u_pad_clk 0} core
  {u_core.u_tdm_clock_mux.u_cell 1} tdm_fall
  {u_core.u_tdm_clock_mux.u_cell 0} tdm_rise
  {u_core.u_ring_clock_mux.u_cell 0} ring
}
set flop_count 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdfrbpq_* [[$inst getMaster] getName]]} {
    continue
  }
  set source [clock_source [[$inst findITerm CLK] getNet]]
  if {![dict exists $domain_names $source]} {
    error "scan_stitch.tcl: [$inst getName] is clocked from $source, which has no place in the chains"
  }
  dict lappend domains [dict get $domain_names $source] $inst
  incr flop_count
}

# CHAIN PLAN
# In test mode every domain runs on clk, but the TDM and ring domains hang behind their clock muxes on trees of their
# own. The TDM domain therefore heads chain 0, its falling-edge flops first, and the ring domain heads chain 1, each
# handing over to the core flops through a lockup latch. Core flops fill every chain to an equal length, taken from
# the snake in four consecutive pieces, the northern one for chain 3.
set band [expr {30 * $dbu}]
set heads [list \
  [concat [snake_order [dict get $domains tdm_fall] $band] [settle_tail [snake_order [dict get $domains tdm_rise] $band]]] \
  [settle_tail [snake_order [dict get $domains ring] $band]] {} {}]
set core_flops [snake_order [dict get $domains core] $band]
set start 0
set pieces {}
foreach chain {3 2 1 0} {
  set length [expr {$flop_count / $chain_count + ($chain < $flop_count % $chain_count)}]
  set piece_length [expr {$length - [llength [lindex $heads $chain]]}]
  dict set pieces $chain [settle_tail [lrange $core_flops $start [expr {$start + $piece_length - 1}]]]
  incr start $piece_length
}
if {$start != [llength $core_flops]} {
  error "scan_stitch.tcl: $start of [llength $core_flops] core flops placed on chains"
}

# STITCHING
set scan_enable [[[$block findInst u_pad_scan_en] findITerm p2c] getNet]
set test_mode [[[$block findInst u_pad_test_mode] findITerm p2c] getNet]
set report [open $::env(REPORTS_DIR)/lowick_scan_chains.rpt w]
set order [open $::env(RESULTS_DIR)/lowick_scan_chains.txt w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set head [lindex $heads $chain]
  set piece [dict get $pieces $chain]
  set previous [[[$block findInst u_pad_scan_in$chain] findITerm p2c] getNet]
  set lockups {}
  set elements [concat $head [expr {[llength $head] ? "lockup" : ""}] $piece]
  foreach element $elements {
    if {$element eq "lockup"} {
      # Lockup latch, open while the clock of the segment before it is low, so the next flop sees the bit half a
      # shift period late. Its reset is tied off.
      set tail [lindex $head end]
      set lockup [odb::dbInst_create $block [$db findMaster sg13g2_dllrq_1] scan_lockup_$chain]
      set tie [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] scan_lockup_tie_$chain]
      set reset_net [odb::dbNet_create $block scan_lockup_reset_n_$chain]
      [$tie findITerm L_HI] connect $reset_net
      [$lockup findITerm RESET_B] connect $reset_net
      [$lockup findITerm D] connect $previous
      [$lockup findITerm GATE_N] connect [[$tail findITerm CLK] getNet]
      lassign [$tail getLocation] x y
      foreach cell [list $lockup $tie] {
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
      }
      set previous [output_net $lockup Q]
      lappend lockups [$lockup getName]
      puts $order "[$lockup getName] $chain lockup"
      continue
    }
    [$element findITerm SCD] connect $previous
    [$element findITerm SCE] connect $scan_enable
    set previous [output_net $element Q]
    puts $order "[$element getName] $chain"
  }

  # The RTL ties scan_out low until insertion, so the tie cell goes. The last flop drives the pad through an AND
  # gate with test_mode, which keeps the pin low outside test mode, as the RTL has it, and leaves it no timing path
  # there.
  set pad_input [[$block findInst u_pad_scan_out$chain] findITerm c2p]
  set tie_net [$pad_input getNet]
  $pad_input disconnect
  set gate [odb::dbInst_create $block [$db findMaster sg13g2_and2_1] scan_out_gate_$chain]
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect $test_mode
  lassign [[lindex [concat $head $piece] end] getLocation] x y
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  $pad_input connect [output_net $gate X]
  if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
    set tie_inst [[lindex [$tie_net getITerms] 0] getInst]
    if {[string match sg13g2_tie* [[$tie_inst getMaster] getName]]} {
      odb::dbInst_destroy $tie_inst
      odb::dbNet_destroy $tie_net
    }
  }

  set flops [concat $head $piece]
  puts $report [format "chain %d: %d flops, scan_in\[%d\] -> %s ... %s -> scan_out\[%d\], lockups %s" $chain \
    [llength $flops] $chain [[lindex $flops 0] getName] [[lindex $flops end] getName] $chain \
    [expr {[llength $lockups] ? $lockups : "none"}]]
}
dict for {domain flops} $domains {
  puts $report [format "domain %-8s %d flops" $domain [llength $flops]]
}
close $order
close $report
puts [read [open $::env(REPORTS_DIR)/lowick_scan_chains.rpt]]
