set view $::env(HANDOFF_VIEW)
proc fail {message} {
  puts "FAIL handoff $::view: $message"
  exit 1
}

# READ
if {[catch {
  foreach library $::env(HANDOFF_LIBS) {
    read_liberty $library
  }
  read_verilog $::env(HANDOFF_NETLIST)
  link_design lowick_chip
  read_spef $::env(HANDOFF_SPEF)
  read_sdc $::env(HANDOFF_SDC)
} message]} {
  fail $message
}

# NETLIST
set cells [get_cells *]
set unmodelled 0
foreach cell $cells {
  if {[get_property $cell liberty_cell] eq "NULL"} {
    incr unmodelled
  }
}
if {$unmodelled > 0} {
  fail "$unmodelled of [llength $cells] instances have no Liberty cell"
}

# PARASITICS
# Drivers without parasitics are allowed only on the ports, on the pad cells and on nets without loads (the clock
# tree's dummy loads). Any other one means that the SPEF lacks nets.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers\.} $annotation \
        -> unannotated listing partial]} {
  fail "report_parasitic_annotation gave no driver counts"
}
set missing {}
foreach name [split [string trim $listing] \n] {
  set name [string trim $name]
  if {[get_ports -quiet $name] ne ""} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    fail "unannotated driver $name is neither a port nor a pin"
  }
  if {[string match sg13g2_IOPad* [get_property [get_cells -of_objects $pin] ref_name]]} {
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net in {"" NULL} || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0} {
    continue
  }
  lappend missing $name
}
if {$partial > 0 || [llength $missing] > 0} {
  fail "[llength $missing] driven nets and $partial partial nets lack parasitics (first: [lindex $missing 0])"
}

# CONSTRAINTS
set file [open $::env(HANDOFF_SDC)]
set declared [regexp -all -line {^create_clock } [read $file]]
close $file
set clocks [llength [all_clocks]]
if {$clocks == 0 || $clocks != $declared} {
  fail "$clocks clocks defined, $declared in the SDC"
}

# TIMING
report_checks -path_delay max -fields {slew capacitance fanout} -digits 3
report_checks -path_delay min -fields {slew capacitance fanout} -digits 3
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
foreach slack [list $setup $hold] {
  if {![string is double -strict $slack] || abs($slack) > 1e6} {
    fail "no constrained path (worst slack $slack)"
  }
}

# TIMING MODEL
set ports [lsort [lmap port [get_ports *] { get_full_name $port }]]
if {[info exists ::env(HANDOFF_MODEL)]} {
  if {[catch { read_liberty $::env(HANDOFF_MODEL) } message]} {
    fail $message
  }
  set model_cell [get_lib_cells -quiet */lowick_chip]
  if {$model_cell eq ""} {
    fail "[file tail $::env(HANDOFF_MODEL)] has no cell lowick_chip"
  }
  set model_pins [lsort [lmap pin [get_lib_pins -of_objects $model_cell] { get_name $pin }]]
  # The model lists each bus as a whole and bit by bit, beside the supply pins.
  set buses [lsort -unique [lmap pin [lsearch -all -inline $model_pins {*\[*}] { regsub {\[.*} $pin {} }]]
  set signal_pins [lmap pin $model_pins { if {$pin in $buses || $pin in {VDD VSS IOVDD IOVSS}} continue; set pin }]
  if {$signal_pins ne $ports} {
    fail "the timing model's pins differ from the netlist's ports"
  }
}

set clock_names [join [lmap clock [all_clocks] { get_name $clock }] /]
puts [format "read %s: %d cells, %d ports, clocks %s, %d unannotated drivers (ports, pads, unloaded nets),\
  setup %.3f ns, hold %.3f ns" $view [llength $cells] [llength $ports] $clock_names $unannotated \
  [expr {$setup * 1e9}] [expr {$hold * 1e9}]]
