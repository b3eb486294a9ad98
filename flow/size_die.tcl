# SYNTHESIZED AREA
# ABC's buffers are left out because the floorplan step removes them.
source flow/plan.tcl
set work build/flow
if {[info exists ::env(FLOW_WORK)]} {
  set work $::env(FLOW_WORK)
}
set results $work/results/ihp-sg13g2/lowick_chip/base
read_db $results/1_synth.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set cell_area 0.0
set buffer_area 0.0
set macro_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master isCore]} {
    incr cell_count
    set cell_area [expr {$cell_area + $area}]
    if {[string match sg13g2_buf_* [$master getName]]} {
      set buffer_area [expr {$buffer_area + $area}]
    }
  }
}
set placed_area [expr {$cell_area - $buffer_area}]

# UTILIZATION IN THE FIXED OUTLINE
# The core is counted whole, keep-out included, as it was when the outline was sized.
set outline [open [file join [file dirname [info script]] outline.mk]]
set outline_text [read $outline]
close $outline
regexp {CORE_AREA = (\S+) (\S+) (\S+) (\S+)} $outline_text -> core_x1 core_y1 core_x2 core_y2
regexp {DIE_AREA = \S+ \S+ (\S+) (\S+)} $outline_text -> die_width die_height
set core_width [expr {$core_x2 - $core_x1}]
set core_height [expr {$core_y2 - $core_y1}]
set utilization [expr {($placed_area + $macro_area) / ($core_width * $core_height)}]

puts [format "std cells %d, area %.0f um2 (%.0f um2 without buffers)" $cell_count $cell_area $placed_area]
puts [format "SRAM area %.0f um2" $macro_area]
puts [format "core %.2f x %.2f um, die %.0f x %.0f um: starting utilization %.1f%% against the planned %.0f%%" \
  $core_width $core_height $die_width $die_height [expr {100 * $utilization}] [expr {100 * $plan_utilization}]]
if {$utilization > $plan_utilization + 0.05} {
  error "size: synthesis needs [format %.1f [expr {100 * $utilization}]]% of the fixed core"
}
