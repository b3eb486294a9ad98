source $::env(SCRIPTS_DIR)/load.tcl
load_design eco1_4_repair.odb 5_route.sdc

set ::clock_tree_built 1
read_sdc $::env(LOWICK_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set eco_start [clock seconds]

proc stamp {step} {
  puts [format "eco1_timing: %-24s %5d s" $step [expr {[clock seconds] - $::eco_start}]]
}

# EXTRACTION
# Parasitics are extracted as sign-off extracts them: the kit's OpenRCX rules with its cut resistances, and the
# nominal capacitance scaled by 1.12 for the slow corner and by 0.88 for the fast one through the SPEF's C_UNIT.
# The cut resistances are set back afterwards, so that the written database keeps the technology LEF's values.
# OpenRCX also rewrites every net's wire as ordered multi-point paths, and the router misreads a bend that ends in
# a truncated point (an off-track SRAM pin) as a non-orthogonal wire (DRT-1010) and loses other segments. Each wire
# is therefore kept in the net's global wire during extraction and put back unchanged afterwards.
proc extract_corners {name} {
  set block [ord::get_db_block]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      [odb::dbWire_create $net 1] append $wire
    }
  }

  set tech [ord::get_db_tech]
  set saved {}
  foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
    set cut [$tech findLayer $layer]
    lappend saved $cut [$cut getResistance]
    $cut setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
  foreach {cut ohms} $saved {
    $cut setResistance $ohms
  }
  foreach net [$block getNets] {
    set kept [$net getGlobalWire]
    if {$kept ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      [odb::dbWire_create $net 0] append $kept
      odb::dbWire_destroy $kept
    }
  }

  set nominal $::env(RESULTS_DIR)/$name.spef
  write_spef $nominal
  set file [open $nominal]
  set text [read $file]
  close $file
  foreach {corner scale} {slow 1.12 fast 0.88} {
    set scaled $::env(RESULTS_DIR)/${name}_$corner.spef
    if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" scaled_text]} {
      error "eco.tcl: no C_UNIT line in $nominal"
    }
    set file [open $scaled w]
    puts -nonewline $file $scaled_text
    close $file
    read_spef -corner $corner $scaled
  }
}

proc report_corners {label} {
  foreach corner {slow fast} {
    puts [format "eco1_timing: %s %s: setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns, TNS %.3f ns" $label $corner \
      [sta::worst_slack -max -scene $corner] [sta::total_negative_slack -max -scene $corner] \
      [sta::worst_slack -min -scene $corner] [sta::total_negative_slack -min -scene $corner]]
  }
}

extract_corners eco1_5_timing_before
report_corners before
stamp extraction

# SLOW DRIVERS
# repair_timing sees no wire on a net whose pins it changes, so the repair step's last pass estimated +0.027 ns at
# slow and its extraction then read -0.210 ns on the phase word (E8). On each path within 0.05 ns of a setup miss at
# slow, the logic gate with the longest delay, where it drives two or more loads, gets a sg13g2_buf_8 beside it that
# takes all its loads, as the repair step does for a slow net. On E8's phase word that gate was a sg13g2_nand2_2
# with 6 loads on 0.125 pF, 0.545 ns with a 0.609 ns edge.
with_output_to_variable report {
  report_checks -corner slow -path_delay max -group_path_count 100 -endpoint_path_count 1 -slack_max 0.05 \
    -fields {fanout cap slew} -digits 3
}
set drivers [dict create]
foreach block_text [lrange [split [string map [list "Startpoint:" "\x01"] $report] "\x01"] 1 end] {
  set worst_delay 0
  set worst_pin ""
  foreach line [split $block_text "\n"] {
    if {![regexp {^\s+(\d+)\s+[-0-9.]+\s+[-0-9.]+\s+([-0-9.]+)\s+[-0-9.]+ [\^v] (\S+) \((\S+)\)} $line \
          -> fanout delay pin cell]} {
      continue
    }
    if {$fanout < 2 || [regexp {^sg13g2_(s?df|dl|buf_|clkbuf|dlygate|lgcp|slgcp)} $cell]} {
      continue
    }
    if {$delay > $worst_delay} {
      set worst_delay $delay
      set worst_pin $pin
    }
  }
  if {$worst_pin ne ""} {
    dict set drivers $worst_pin $worst_delay
  }
}

set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set fillers 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
    incr fillers
  }
}
source $::env(FASTROUTE_TCL)
global_route -start_incremental

set count 0
set changed_nets {}
dict for {pin_name delay} $drivers {
  set slash [string last / $pin_name]
  set driver [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
  set net [[$driver findITerm [string range $pin_name [expr {$slash + 1}] end]] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
  }
  lassign [$driver getLocation] x y
  insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $loads \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name eco1_timing_buffer_$count -net_name eco1_timing_net_$count
  puts [format "eco1_timing: %s (%s) %.3f ns, %d loads behind a buffer" $pin_name [[$driver getMaster] getName] \
    $delay [llength $loads]]
  lappend changed_nets $net
  incr count
}
puts "eco1_timing: $count slow drivers got a buffer"

# PLACEMENT AND ROUTING
# As in the repair step: decaps within 10 um of a new cell make room, the other cells stay locked, and the nets whose
# pins changed are routed again.
set new_boxes {}
foreach inst [$block getInsts] {
  if {![dict exists $masters [$inst getName]]} {
    set box [$inst getBBox]
    lappend new_boxes [list [expr {[$box xMin] - 10 * $dbu}] [expr {[$box yMin] - 10 * $dbu}] \
      [expr {[$box xMax] + 10 * $dbu}] [expr {[$box yMax] + 10 * $dbu}]]
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
        lappend changed_nets [$iterm getNet]
      }
    }
  }
}
set freed 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_decap_* [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  foreach window $new_boxes {
    lassign $window x1 y1 x2 y2
    if {[$box xMax] > $x1 && [$box xMin] < $x2 && [$box yMax] > $y1 && [$box yMin] < $y2} {
      odb::dbInst_destroy $inst
      incr freed
      break
    }
  }
}
puts "eco1_timing: $fillers fillers and $freed decaps removed"

set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $masters [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement -max_displacement {1000 400}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

set rerouted 0
foreach net [lsort -unique $changed_nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
puts "eco1_timing: $rerouted routed nets lose their wires"
global_route -end_incremental
stamp "placement and global route"

source $::env(PRE_DETAIL_ROUTE_TCL)
set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
lappend route_args -output_drc $::env(REPORTS_DIR)/eco1_5_timing_drc.rpt -verbose 1 -drc_report_iter_step 5
detailed_route {*}$route_args
stamp "detailed route"

set rounds 0
while {$rounds < 3 && [check_antennas]} {
  repair_antennas
  detailed_route {*}$route_args
  incr rounds
  stamp "antenna round $rounds"
}
check_antennas -report_file $::env(REPORTS_DIR)/eco1_5_timing_antennas.log

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
if {![design_is_routed]} {
  error "eco1_timing.tcl: the design has unrouted nets"
}
stamp fill

extract_corners eco1_5_timing_after
report_corners after
report_check_types -max_slew -max_capacitance -violators
stamp "extraction after"

write_db $::env(RESULTS_DIR)/5_route.odb
