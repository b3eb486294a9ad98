set flow_dir [file dirname [file normalize [info script]]]
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc

set ::clock_tree_built 1
read_sdc $::env(LOWICK_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# EXTRACTION
# The slow and fast corners share the kit's nominal extraction, so setup is repaired with a margin for the 12% of
# wire capacitance that sign-off adds at the slow corner.
proc extract_and_read {name} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$name.spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/$name.spef
  }
}
extract_and_read 5_4_eco_before
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -violators

# REPAIR
# The plain fillers come out, and the decaps only within 10 um of a new or resized cell, so that those cells find
# room. Decaps placed again everywhere landed on the wires of their neighbours, and routing did not converge.
# Cells that keep their master are locked while the new and resized ones are legalized. Every net whose pins,
# cells or cell places differ afterwards loses its old wires and is routed again. Buffer removal, pin swaps and
# cloning also change unchanged cells' nets, which the net comparison catches.
foreach inst [$block getInsts] {
  if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
  }
}

proc net_signatures {block} {
  set signatures [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]/[[$inst getMaster] getName]/[$inst getLocation]"
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

set before [net_signatures $block]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

source $::env(FASTROUTE_TCL)
global_route -start_incremental
repair_design -verbose
repair_timing -setup -setup_margin 0.1 -repair_tns 100 -max_passes 400 -verbose
repair_timing -hold -hold_margin 0.03 -max_passes 200 -verbose

set bucket_size [expr {50 * [$block getDbUnitsPerMicron]}]
set margin [expr {10 * [$block getDbUnitsPerMicron]}]
set decaps [dict create]
set windows {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set box [$inst getBBox]
  if {[string match sg13g2_decap_* $master]} {
    dict lappend decaps "[expr {[$box xMin] / $bucket_size}],[expr {[$box yMin] / $bucket_size}]" $inst
  } elseif {![dict exists $masters [$inst getName]] || [dict get $masters [$inst getName]] ne $master} {
    lappend windows [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  }
}
set freed 0
foreach window $windows {
  lassign $window x1 y1 x2 y2
  for {set bx [expr {$x1 / $bucket_size - 1}]} {$bx <= $x2 / $bucket_size} {incr bx} {
    for {set by [expr {$y1 / $bucket_size - 1}]} {$by <= $y2 / $bucket_size} {incr by} {
      if {![dict exists $decaps "$bx,$by"]} {
        continue
      }
      set kept {}
      foreach decap [dict get $decaps "$bx,$by"] {
        set box [$decap getBBox]
        if {[$box xMax] > $x1 && [$box xMin] < $x2 && [$box yMax] > $y1 && [$box yMin] < $y2} {
          odb::dbInst_destroy $decap
          incr freed
        } else {
          lappend kept $decap
        }
      }
      dict set decaps "$bx,$by" $kept
    }
  }
}
puts "eco: $freed decaps removed around [llength $windows] new or resized cells"

set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Nets on SRAM and pad pins are routed again too. The router reads its own jogs onto their off-track pins back as
# non-orthogonal wires and stops (DRT-1010).
set after [net_signatures $block]
set rerouted 0
dict for {name pins} $after {
  if {[dict exists $before $name] && [dict get $before $name] eq $pins && ![regexp {RM_IHPSG13_|sg13g2_IOPad} $pins]} {
    continue
  }
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "eco: [expr {[llength [$block getInsts]] - [dict size $masters]}] cells more than before, $rerouted nets routed again"
global_route -end_incremental

# ROUTING
source $flow_dir/pre_drt.tcl
set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1]
detailed_route {*}$route_args
if {[repair_antennas]} {
  detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

extract_and_read 5_4_eco_after
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -violators

write_db $::env(RESULTS_DIR)/5_route.odb
