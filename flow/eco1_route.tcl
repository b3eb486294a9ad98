source $::env(SCRIPTS_DIR)/load.tcl

# The route step runs in two sessions (ECO1_ROUTE_PART), since the router reads the design once per session and keeps
# what it read for its later routes. The part "fixed" routes the changed nets once with every other net fixed
# (flow/eco1_fix.tcl), so that no neighbouring net moves, and writes eco1_3_fixed.odb; the part "rest" reads that
# database and lets the router clear what the fixed route left, ripping up only where violations remain, with the
# rounds below. In E6 the fixed route changed the wires of the 250 changed nets only and left 175 violations beside
# the new cells; the router's own route read 244 on the database from disk, cleared them in its 4th and 5th
# iterations (35, then 0) and moved 97 other nets, where E3's single route moved 131.
set part [expr {[info exists ::env(ECO1_ROUTE_PART)] ? $::env(ECO1_ROUTE_PART) : "rest"}]
if {$part eq "fixed"} {
  load_design eco1_2_place.odb 5_route.sdc
} elseif {$part eq "rest"} {
  load_design eco1_3_fixed.odb 5_route.sdc
} else {
  error "eco1_route.tcl: ECO1_ROUTE_PART is $part, not fixed or rest"
}

set block [ord::get_db_block]

proc read_names {path} {
  set file [open $path]
  set names [split [string trim [read $file]] "\n"]
  close $file
  return $names
}

# A net loses its wire before the global route. On a routed database the global router routes only the nets that
# have no wire, with the wires of all other nets taken from its capacity (E1: "Routed nets: 240"), so the changed nets
# get guides that go round the SRAMs. The incremental form (-start_incremental and -end_incremental) left the
# release's guides in place when the database was read from disk, and the detailed router then joined the new pins by
# straight patches across table_mem0, against the straps of its grid (E1, four routing attempts).
proc destroy_wire {net} {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    return 1
  }
  return 0
}

# CHANGED NETS
# Every net of a new cell and every net that gained or lost a pin in the patch loses its wire. The layers and
# adjustments stay the release's: a lower top layer on a routed database stops the router at the old guides
# (DRT-0155).
set nets [dict create]
foreach name [read_names $::env(RESULTS_DIR)/eco1_patch_nets.txt] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco1_route.tcl: net $name is not in the database"
  }
  dict set nets $name $net
}
foreach name [read_names $::env(RESULTS_DIR)/eco1_patch_cells.txt] {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set nets [$net getName] $net
    }
  }
}

source $::env(FASTROUTE_TCL)
if {$part eq "fixed"} {
  set destroyed 0
  dict for {name net} $nets {
    incr destroyed [destroy_wire $net]
  }
  global_route -congestion_iterations 30 -verbose
  puts "eco1_route: [dict size $nets] nets to route, $destroyed of them lost a wire"

  # DETAILED ROUTING
  # The decaps go back into the freed rows first, as in the main route.
  source $::env(PRE_DETAIL_ROUTE_TCL)
}

set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
lappend route_args -output_drc $::env(REPORTS_DIR)/eco1_3_route_drc.rpt -verbose 1 -drc_report_iter_step 5

# The router can stop on a pin without an access point on a net that the patch did not touch (DRT-1231). That net's
# wire goes too, and the route starts again.
set report $::env(REPORTS_DIR)/eco1_3_route_drc.rpt
proc route_detailed {} {
  global block route_args report
  for {set attempt 1} {1} {incr attempt} {
    file delete -force $report
    if {![catch {detailed_route {*}$route_args} message]} {
      return
    }
    set cleared 0
    foreach pin [regexp -all -inline {[^\s/()]+/[^\s/()]+} $message] {
      set slash [string last / $pin]
      set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
      if {$inst eq "NULL"} {
        continue
      }
      set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        incr cleared [destroy_wire [$iterm getNet]]
      }
    }
    global_route -congestion_iterations 30 -verbose
    if {$attempt >= 3 || $cleared == 0} {
      error "eco1_route.tcl: detailed_route failed: $message"
    }
    puts "eco1_route: detailed_route stopped ($message), $cleared more nets lose their wires"
  }
}
if {$part eq "fixed"} {
  source [file join [file dirname [file normalize [info script]]] eco1_fix.tcl]
  eco1_fix_install
  route_detailed
  write_db $::env(RESULTS_DIR)/eco1_3_fixed.odb
  exit 0
}
route_detailed

# Violations that the router leaves, such as a new wire against a strap (seen on the accumulator's sum nets), go
# with their signal nets' wires, and those nets and any of the changed nets left without a wire are routed again
# from a fresh global route, twice at most.
proc unrouted {} {
  global nets
  set names {}
  dict for {name net} $nets {
    if {[$net getWire] eq "NULL" && [$net getITermCount] > 1} {
      lappend names $name
    }
  }
  return $names
}

proc violations {path} {
  set nets {}
  set count 0
  if {[file exists $path]} {
    set file [open $path]
    foreach line [split [read $file] "\n"] {
      if {[string match "violation type:*" $line]} {
        incr count
      }
      foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
        if {$name ni {VDD VSS}} {
          dict set nets $name 1
        }
      }
    }
    close $file
  }
  return [list $count [dict keys $nets]]
}

for {set round 1} {$round <= 2} {incr round} {
  lassign [violations $report] count names
  set open [unrouted]
  if {($count == 0 || [llength $names] == 0) && [llength $open] == 0} {
    break
  }
  set names [concat $names $open]
  set cleared 0
  foreach name $names {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      destroy_wire $net
      incr cleared
    }
  }
  global_route -congestion_iterations 30 -verbose
  puts "eco1_route: $count violations, the wires of $cleared nets on them are routed again with [llength $open] nets\
    that have none"
  route_detailed
}
lassign [violations $report] violations names
puts "eco1_route: $violations violations after detailed route"
check_antennas -report_file $::env(REPORTS_DIR)/eco1_3_route_antennas.log

# A failed route is kept under its own name for a look.
if {![design_is_routed -verbose] || $violations > 0} {
  write_db $::env(RESULTS_DIR)/eco1_3_route_failed.odb
  error "eco1_route.tcl: the design has unrouted nets or $violations routing violations"
}
write_db $::env(RESULTS_DIR)/eco1_3_route.odb
