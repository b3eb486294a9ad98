set work build/flow
if {[info exists ::env(FLOW_WORK)]} {
  set work $::env(FLOW_WORK)
}
set results $work/results/ihp-sg13g2/lowick_chip/base
if {[info exists ::env(FLOW_RESULTS)]} {
  set results $::env(FLOW_RESULTS)
}
set spef $results/6_final.spef
if {[info exists ::env(CLOCK_SPEF)]} {
  set spef $::env(CLOCK_SPEF)
}
set report_path $work/reports/ihp-sg13g2/lowick_chip/base/lowick_clock.rpt
if {[info exists ::env(CLOCK_REPORT)]} {
  set report_path $::env(CLOCK_REPORT)
}

set problems {}
proc problem {message} {
  lappend ::problems $message
  puts "FAIL $message"
}

foreach path [list $results/6_final.odb $spef] {
  if {![file exists $path]} {
    puts "FAIL clock report: $path does not exist"
    exit 1
  }
}

# LIBRARIES AND DESIGN
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
foreach master {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
  read_liberty $sram_lib/${master}_slow_1p08V_125C.lib
}
read_db $results/6_final.odb
set ::clock_tree_built 1
read_sdc flow/constraints/func.sdc
set_propagated_clock [all_clocks]
read_spef $spef
sta::worst_slack_cmd max

with_output_to_variable annotation { report_parasitic_annotation }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  problem "report_parasitic_annotation gave no driver counts"
  set unannotated ?
  set partial ?
}

# Midpoint of the early and late arrival of a rise at the pin, from the named clock, less the time of its source edge.
proc clock_arrival {pin clock} {
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> name mark] && $name eq $clock} {
        set edge [expr {$mark eq "^" ? "rise" : "fall"}]
        dict lappend times $side [expr {[$path arrival] - [[sta::find_clock $name] time $edge]}]
      }
    }
    $paths finish
  }
  if {![dict exists $times min] || ![dict exists $times max]} {
    return ""
  }
  set early [tcl::mathfunc::min {*}[dict get $times min]]
  set late [tcl::mathfunc::max {*}[dict get $times max]]
  return [expr {($early + $late) / 2.0 * 1e9}]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

file mkdir [file dirname $report_path]
set report [open $report_path w]
puts $report "Clock report of $results/6_final.odb"
puts $report "parasitics $spef, slow corner, func constraints"
puts $report "drivers without parasitics: $unannotated, partly without: $partial"
puts $report "arrival = midpoint of early and late rise arrival at the pin, less the source edge time"
puts $report ""

# INSERTION DELAY AND SKEW
set clock_names {clk tdm_bclk ring_clk}
puts $report [format "%-10s %9s %9s %9s %9s %9s %9s %11s" clock registers min_ns mean_ns max_ns skew_ns sta_skew_ns sram_pins]
set sta_skew [dict create]
with_output_to_variable skew_output { report_clock_skew -setup -digits 3 }
foreach line [split $skew_output "\n"] {
  if {[regexp {^Clock (\S+)} $line -> name]} {
    set skew_clock $name
  } elseif {[regexp {^\s*(-?[0-9.]+) setup skew} $line -> value]} {
    dict set sta_skew $skew_clock $value
  }
}
foreach clock_name $clock_names {
  set clock [sta::find_clock $clock_name]
  if {$clock eq "NULL" || $clock eq ""} {
    problem "clock $clock_name is not defined"
    continue
  }
  set arrivals {}
  set unclocked 0
  set macro_pins 0
  foreach pin [all_registers -clock $clock_name -edge_triggered -clock_pins] {
    # The SRAM Liberty views do not mark their cells as macros, so the database's master decides.
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
      incr macro_pins
      continue
    }
    set arrival [clock_arrival $pin $clock_name]
    if {$arrival eq ""} {
      incr unclocked
      continue
    }
    lappend arrivals $arrival
  }
  if {$unclocked > 0} {
    problem "$clock_name: $unclocked register clock pins have no propagated arrival"
  }
  if {[llength $arrivals] == 0} {
    problem "$clock_name reaches no register"
    continue
  }
  if {![dict exists $sta_skew $clock_name]} {
    problem "report_clock_skew gives no figure for $clock_name"
    dict set sta_skew $clock_name nan
  }
  set low [tcl::mathfunc::min {*}$arrivals]
  set high [tcl::mathfunc::max {*}$arrivals]
  puts $report [format "%-10s %9d %9.3f %9.3f %9.3f %9.3f %9s %11d" $clock_name [llength $arrivals] $low \
    [mean $arrivals] $high [expr {$high - $low}] [dict get $sta_skew $clock_name] $macro_pins]
  if {$clock_name eq "clk"} {
    set clk_low $low
    set clk_high $high
  }
}

# TREE TARGETS
# Insertion and register-to-register skew of clk at the slow corner, SRAM clock pins left out. The specification
# derives both. They can be moved with CLOCK_TARGETS, which is how the failing path is tried.
set clock_targets {3.0 1.0}
if {[info exists ::env(CLOCK_TARGETS)]} {
  set clock_targets $::env(CLOCK_TARGETS)
}
lassign $clock_targets insertion_target skew_target
if {[info exists clk_high]} {
  puts $report [format "clk insertion %.3f ns against at most %.1f ns, skew %.3f ns against at most %.1f ns" \
    $clk_high $insertion_target [expr {$clk_high - $clk_low}] $skew_target]
  if {$clk_high > $insertion_target} {
    problem [format "clk insertion %.3f ns above %.1f ns" $clk_high $insertion_target]
  }
  if {$clk_high - $clk_low > $skew_target} {
    problem [format "clk register skew %.3f ns above %.1f ns" [expr {$clk_high - $clk_low}] $skew_target]
  }
}
puts $report ""
puts $report "report_clock_skew -setup, with uncertainty and CRPR, and a clock gate as a possible target:"
puts $report [string trim $skew_output]
puts $report ""

# SRAM CLOCK LEAD
# The window can be moved with SRAM_LEAD_WINDOW, which is how the failing path is tried.
set lead_window {0.3 0.7}
if {[info exists ::env(SRAM_LEAD_WINDOW)]} {
  set lead_window $::env(SRAM_LEAD_WINDOW)
}
lassign $lead_window lead_low lead_high
puts $report "SRAM clock lead against the registers that drive and capture it, accepted from $lead_low to $lead_high ns"
puts $report [format "%-32s %-10s %9s %9s %9s %9s %s" SRAM pin registers reg_ns sram_ns lead_ns result]
set block [ord::get_db_block]
set srams 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  incr srams
  set name [$inst getName]
  set clock_pins {}
  foreach iterm [$inst getITerms] {
    if {[string match *CLK [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend clock_pins "$name/[[$iterm getMTerm] getName]"
    }
  }
  if {[llength $clock_pins] == 0} {
    problem "$name has no connected clock pin"
    continue
  }

  set sram_pins [get_pins -of_objects [get_cells $name]]
  set registers [concat \
    [get_fanin -to [get_pins $sram_pins -filter "direction == input"] -flat -startpoints_only -only_cells] \
    [get_fanout -from [get_pins $sram_pins -filter "direction == output"] -flat -endpoints_only -only_cells]]
  set clock_name ""
  foreach pin $clock_pins {
    foreach candidate $clock_names {
      if {[clock_arrival [get_pins $pin] $candidate] ne ""} {
        set clock_name $candidate
      }
    }
  }
  if {$clock_name eq ""} {
    problem "$name: no clock reaches [join $clock_pins { }]"
    continue
  }
  set times {}
  foreach register [lsort -unique $registers] {
    if {![string match sg13g2_*df* [get_property $register ref_name]]} {
      continue
    }
    set arrival [clock_arrival [get_pins [get_full_name $register]/CLK] $clock_name]
    if {$arrival ne ""} {
      lappend times $arrival
    }
  }
  if {[llength $times] == 0} {
    problem "$name: no $clock_name register drives or captures it"
    continue
  }
  set registers_mean [mean $times]
  foreach pin $clock_pins {
    set arrival [clock_arrival [get_pins $pin] $clock_name]
    set lead [expr {$registers_mean - $arrival}]
    set result pass
    if {$lead < $lead_low || $lead > $lead_high} {
      set result FAIL
      problem [format "%s: lead %.3f ns outside %s to %s ns" $pin $lead $lead_low $lead_high]
    }
    puts $report [format "%-32s %-10s %9d %9.3f %9.3f %9.3f %s" $name [lindex [split $pin /] end] [llength $times] \
      $registers_mean $arrival $lead $result]
  }
}
if {$srams != 9} {
  problem "$srams SRAMs in the database, 9 expected"
}
puts $report ""

# UTILIZATION
# Standard cells are every core-class instance but fillers and decaps, so antenna diodes and clock buffers count.
# Fillers and decaps are listed apart and left out of the figure, as are pads, bond pads and pad fillers.
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set areas [dict create logic 0.0 sram 0.0 filler 0.0 decap 0.0]
set counts [dict create logic 0 sram 0 filler 0 decap 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set kind sram
  } elseif {![$master isCore]} {
    continue
  } elseif {[$master isFiller]} {
    set kind filler
  } elseif {[string match *decap* [$master getName]]} {
    set kind decap
  } else {
    set kind logic
  }
  dict set areas $kind [expr {[dict get $areas $kind] + $area}]
  dict incr counts $kind
}
set utilization [expr {100.0 * ([dict get $areas logic] + [dict get $areas sram]) / $core_area}]
puts $report [format "core %.2f x %.2f um, %.0f um2, keep-out included" [expr {double([$core dx]) / $dbu}] \
  [expr {double([$core dy]) / $dbu}] $core_area]
foreach kind {logic sram filler decap} {
  puts $report [format "%-7s %7d instances %11.0f um2" $kind [dict get $counts $kind] [dict get $areas $kind]]
}
puts $report [format "utilization (standard cells + SRAMs) / core: %.1f%%" $utilization]
puts $report [format "with decaps counted as cells: %.1f%%" \
  [expr {100.0 * ([dict get $areas logic] + [dict get $areas sram] + [dict get $areas decap]) / $core_area}]]

puts $report ""
if {[llength $problems] > 0} {
  puts $report "FAIL [llength $problems] problems:"
  foreach message $problems {
    puts $report "  $message"
  }
} else {
  puts $report "PASS"
}
close $report
puts [read [open $report_path]]
puts "written $report_path"
if {[llength $problems] > 0} {
  exit 1
}
