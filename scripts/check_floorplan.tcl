source flow/plan.tcl

set database build/flow/results/ihp-sg13g2/lowick_chip/base/3_place.odb
if {[info exists ::env(FLOORPLAN_ODB)]} {
  set database $::env(FLOORPLAN_ODB)
}
if {![file exists $database]} {
  puts "FAIL database: $database does not exist"
  exit 1
}
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set passed 0
set failed 0

proc result {name ok message} {
  if {$ok} {
    puts "PASS $name: $message"
    incr ::passed
  } else {
    puts "FAIL $name: $message"
    incr ::failed
  }
}

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc overlaps {box x1 y1 x2 y2} {
  return [expr {[$box xMax] > $x1 && [$box xMin] < $x2 && [$box yMax] > $y1 && [$box yMin] < $y2}]
}

# Layer and box of every routed shape of a net.
set path_iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
proc wire_shapes {net} {
  set wire [$net getWire]
  set shapes {}
  if {$wire eq "NULL"} {
    return $shapes
  }
  $::path_iterator begin $wire
  while {[$::path_iterator getNextPath $::path]} {
    while {[$::path_iterator getNextShape $::path_shape]} {
      set box [$::path_shape cget -shape]
      lappend shapes [list [[$::path_shape cget -layer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $shapes
}

set die [$block getDieArea]
set core [$block getCoreArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]

# CORE AND UTILIZATION
# Placement adds buffers and resizes cells on top of the 53% start, so the placed figure may lie a little above it.
result square [expr {abs($core_width - $core_height) < 4.0}] [format "core %.2f x %.2f um" $core_width $core_height]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master isCore] && ![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
# The tree, the hold buffers and the diodes add about four points after placement, so the final database may reach
# 12 points above the plan.
set utilization_margin [expr {[info exists ::env(FLOORPLAN_FINAL)] ? 0.12 : 0.09}]
result utilization [expr {$utilization >= $plan_utilization - 0.01 && $utilization <= $plan_utilization + $utilization_margin}] \
  [format "%.1f%% (cells %.0f um2, SRAMs %.0f um2)" [expr {100 * $utilization}] $cell_area $macro_area]
result spine [expr {$core_width - 2 * $plan_slot_width > 100.0}] \
  [format "%.2f um" [expr {$core_width - 2 * $plan_slot_width}]]

# KEEP-OUT
set keep_x1 [expr {[$core xMax] - round($plan_keepout * $dbu)}]
set keep_y1 [expr {[$core yMax] - round($plan_keepout * $dbu)}]
set keep_x2 [$core xMax]
set keep_y2 [$core yMax]
set intruders {}
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && [overlaps [$inst getBBox] $keep_x1 $keep_y1 $keep_x2 $keep_y2]} {
    lappend intruders [$inst getName]
  }
}
foreach row [$block getRows] {
  if {[overlaps [$row getBBox] $keep_x1 $keep_y1 $keep_x2 $keep_y2]} {
    lappend intruders "row [$row getName]"
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[overlaps $shape $keep_x1 $keep_y1 $keep_x2 $keep_y2]} {
        lappend intruders "[$net getName] on [[$shape getTechLayer] getName]"
      }
    }
  }
  foreach shape [wire_shapes $net] {
    lassign $shape layer x1 y1 x2 y2
    if {$x2 > $keep_x1 && $x1 < $keep_x2 && $y2 > $keep_y1 && $y1 < $keep_y2} {
      lappend intruders "[$net getName] on $layer"
    }
  }
}
result keepout_empty [expr {[llength $intruders] == 0}] \
  "[llength $intruders] objects in the keep-out [lrange [lsort -unique $intruders] 0 9]"

set blocked_layers {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box xMin] <= $keep_x1 && [$box yMin] <= $keep_y1 && [$box xMax] >= $keep_x2 && [$box yMax] >= $keep_y2} {
    lappend blocked_layers [[$box getTechLayer] getName]
  }
}
set open_layers {}
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getName] ni $blocked_layers} {
    lappend open_layers [$layer getName]
  }
}
set hard_blockage 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  set density [$blockage getMaxDensity]
  if {![$blockage isSoft] && ($density == 0.0 || $density >= 100.0) && [$box xMin] <= $keep_x1 && [$box yMin] <= $keep_y1
      && [$box xMax] >= $keep_x2 && [$box yMax] >= $keep_y2} {
    set hard_blockage 1
  }
}
result keepout_blocked [expr {[llength $open_layers] == 0 && $hard_blockage}] \
  "hard placement blockage $hard_blockage, routing layers without an obstruction: [join $open_layers { }]"

# PADS
# Each pad's side is the die edge nearest to it, and its place counts along the package pins' direction.
set pad_file [open flow/pads.csv]
gets $pad_file
set expected {}
set misplaced {}
set die_x2 [$die xMax]
set die_y2 [$die yMax]
set pads_by_side [dict create north {} south {} east {} west {}]
while {[gets $pad_file line] >= 0} {
  if {[string trim $line] eq ""} {
    continue
  }
  lassign [split $line ,] pin side instance signal cell
  set inst [$block findInst $instance]
  if {$inst eq "NULL"} {
    lappend misplaced "$instance missing"
    continue
  }
  if {[[$inst getMaster] getName] ne $cell} {
    lappend misplaced "$instance is [[$inst getMaster] getName]"
  }
  set box [$inst getBBox]
  set center_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set center_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set distances [dict create west $center_x east [expr {$die_x2 - $center_x}] south $center_y north [expr {$die_y2 - $center_y}]]
  set nearest [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
  if {$nearest ne $side} {
    lappend misplaced "$instance on $nearest, not $side"
  }
  set along [dict get {west 0 east 1 south 0 north 1} $side]
  set position [expr {$side in {west east} ? $center_y : $center_x}]
  dict lappend pads_by_side $side [list $pin $position]
}
close $pad_file
# Pins count north to south on the west side, west to east on the south, and back up and across.
dict for {side pads} $pads_by_side {
  set by_pin [lmap pad [lsort -integer -index 0 $pads] { lindex $pad 1 }]
  set direction [dict get {west -decreasing south -increasing east -increasing north -decreasing} $side]
  if {$by_pin ne [lsort -real $direction $by_pin]} {
    lappend misplaced "$side side out of pin order"
  }
  if {[llength $pads] != 13} {
    lappend misplaced "$side side has [llength $pads] pads"
  }
}
result pads [expr {[llength $misplaced] == 0}] "52 pads against pads.csv [join $misplaced {; }]"

set corners 0
set bond_pads 0
set fillers 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {$name eq "sg13g2_Corner"} {
    incr corners
  } elseif {[string match bondpad_* $name]} {
    incr bond_pads
  } elseif {[string match sg13g2_Filler* $name]} {
    incr fillers
  }
}
result pad_ring [expr {$corners == 4 && $bond_pads == 52 && $fillers > 0}] \
  "$corners corner cells, $bond_pads bond pads, $fillers pad fillers"

# MACROS
# Each wrapper's SRAM must sit in its row and slot, flush with the core's west or east edge, in the planned orientation.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set row_bottoms [lsort -real -unique [lmap inst $macros { expr {[um [[$inst getBBox] yMin]]} }]]
set problems {}
set row_index 0
set previous_top -1.0
foreach row $plan_rows {
  set slot 0
  set row_low 1e9
  set row_high -1e9
  foreach {wrapper orient} $row {
    set found [lmap inst $macros {
      expr {[regexp "(^|\[./\])$wrapper\[./\]u_macro\$" [$inst getName]] ? $inst : [continue]}
    }]
    if {[llength $found] != 1} {
      lappend problems "$wrapper: [llength $found] SRAMs"
      incr slot
      continue
    }
    set inst [lindex $found 0]
    set box [$inst getBBox]
    set actual [dict get {R0 N MX FS} [$inst getOrient]]
    if {$actual ne $orient} {
      lappend problems "$wrapper is $actual, planned $orient"
    }
    if {$slot == 0 && [$box xMin] != [$core xMin]} {
      lappend problems "$wrapper is not on the west edge"
    }
    if {$slot == 1 && [$core xMax] - [$box xMax] > round(0.48 * $dbu)} {
      lappend problems "$wrapper is not on the east edge"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend problems "$wrapper is [$inst getPlacementStatus]"
    }
    set row_low [expr {min($row_low, [um [$box yMin]])}]
    set row_high [expr {max($row_high, [um [$box yMax]])}]
    incr slot
  }
  if {$row_low < $previous_top} {
    lappend problems "row [expr {$row_index + 1}] overlaps the row below"
  }
  set previous_top $row_high
  incr row_index
}
result macros [expr {[llength $problems] == 0 && [llength $macros] == 9}] \
  "[llength $macros] SRAMs in [llength $plan_rows] rows [join $problems {; }]"

# ROUTING LAYERS
set config [read [open flow/config.mk]]
set fastroute [read [open flow/fastroute.tcl]]
set top_signal [lindex $plan_signal_layers end]
set settings {}
if {![regexp -line {^export MAX_ROUTING_LAYER = (\S+)$} $config -> max_layer] || $max_layer ne $top_signal} {
  lappend settings "MAX_ROUTING_LAYER is not $top_signal"
}
if {![regexp -line {set_routing_layers -signal Metal2-(\S+) -clock Metal2-(\S+)} $fastroute -> signal_top clock_top]
    || $signal_top ne $top_signal || $clock_top ne $top_signal} {
  lappend settings "fastroute.tcl does not end signals and clocks on $top_signal"
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  foreach shape [wire_shapes $net] {
    if {[lindex $shape 0] ni $plan_signal_layers} {
      lappend settings "[$net getName] uses [lindex $shape 0]"
    }
  }
}
result routing_layers [expr {[llength $settings] == 0}] "signals on Metal1 to $top_signal [join $settings {; }]"

# SCAN CHAINS
# Each chain is followed from its scan_in pad through the scan data pins, across lockup latches, to its scan_out pad.
# Repair may have put buffers between a flop and the next scan data pin, and a tree into the scan enable. The last
# flop reaches its pad through an AND gate with test_mode.
proc buffered_source {net} {
  while {$net ne "NULL"} {
    set buffer ""
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isOutputSignal]} {
        continue
      }
      if {[regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
        set buffer $inst
      }
      if {[string match scan_out_gate_* [$inst getName]]
          && [buffered_source [[$inst findITerm B] getNet]] eq $::test_mode_net} {
        set buffer $inst
      }
    }
    if {$buffer eq ""} {
      return $net
    }
    set net [[$buffer findITerm A] getNet]
  }
  return $net
}

proc next_scan_cell {net} {
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      set pin [[$iterm getMTerm] getName]
      set master [[[$iterm getInst] getMaster] getName]
      if {$pin eq "SCD" || ($pin eq "D" && [string match sg13g2_dllrq* $master])} {
        return [$iterm getInst]
      }
      if {$pin eq "A" && [regexp {^sg13g2_(buf|dlygate)} $master]} {
        lappend nets [[[$iterm getInst] findITerm X] getNet]
      }
    }
  }
  return ""
}

set scan_flops {}
set scan_enable [[[$block findInst u_pad_scan_en] findITerm p2c] getNet]
set ::test_mode_net [[[$block findInst u_pad_test_mode] findITerm p2c] getNet]
set chain_problems {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_df* $master]} {
    lappend chain_problems "[$inst getName] is no scan flop"
  } elseif {[string match sg13g2_sdf* $master]} {
    dict set scan_flops [$inst getName] 0
    if {[buffered_source [[$inst findITerm SCE] getNet]] ne $scan_enable} {
      lappend chain_problems "[$inst getName] has no scan enable"
    }
  }
}
set lengths {}
for {set chain 0} {$chain < 4} {incr chain} {
  set net [[[$block findInst u_pad_scan_in$chain] findITerm p2c] getNet]
  set length 0
  set last ""
  while {1} {
    set next [next_scan_cell $net]
    if {$next eq ""} {
      break
    }
    if {[string match sg13g2_sdf* [[$next getMaster] getName]]} {
      dict incr scan_flops [$next getName]
      incr length
    }
    set last [$next getName]
    set net [[$next findITerm Q] getNet]
  }
  if {[buffered_source [[[$block findInst u_pad_scan_out$chain] findITerm c2p] getNet]] ne $net} {
    lappend chain_problems "chain $chain does not reach scan_out\[$chain\]"
  }
  if {[string match *stage1_reg* $last]} {
    lappend chain_problems "chain $chain ends on the synchronizer stage $last"
  }
  lappend lengths $length
}
set unchained [llength [lmap {name count} $scan_flops { expr {$count == 1 ? [continue] : $name} }]]
if {$unchained > 0} {
  lappend chain_problems "$unchained flops on no chain or on several"
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
if {$longest - $shortest > 0.02 * $longest} {
  lappend chain_problems "lengths differ by more than 2%"
}
result scan_chains [expr {[llength $chain_problems] == 0}] \
  "[dict size $scan_flops] scan flops on chains of [join $lengths {, }] [join [lrange $chain_problems 0 9] {; }]"

puts "floorplan check: $passed passed, $failed failed"
if {$failed > 0} {
  exit 1
}
