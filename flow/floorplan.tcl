source $::env(LOWICK_PLAN)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr {double([$core xMin]) / $dbu}]
set core_ly [expr {double([$core yMin]) / $dbu}]
set core_ux [expr {double([$core xMax]) / $dbu}]
set core_uy [expr {double([$core yMax]) / $dbu}]
set row_height 3.78
set site_width 0.48

proc to_dbu {value} {
  return [expr {round($value * $::dbu)}]
}

# One SRAM of the kit's, inside the named wrapper.
proc find_macro {wrapper} {
  set found {}
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [string match RM_IHPSG13_* [$master getName]]
        && [regexp "(^|\[./\])$wrapper\[./\]u_macro\$" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "floorplan.tcl: [llength $found] SRAMs found in wrapper $wrapper"
  }
  return [lindex $found 0]
}

proc size_of {inst} {
  set master [$inst getMaster]
  return [list [expr {double([$master getWidth]) / $::dbu}] [expr {double([$master getHeight]) / $::dbu}]]
}

# ROW HEIGHTS
set row_heights {}
set planned {}
foreach row $plan_rows {
  set height 0.0
  foreach {wrapper orient} $row {
    set inst [find_macro $wrapper]
    lappend planned $inst
    set height [expr {max($height, [lindex [size_of $inst] 1])}]
  }
  lappend row_heights $height
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && $inst ni $planned} {
    error "floorplan.tcl: SRAM [$inst getName] has no slot in the plan"
  }
}

# CHANNELS
set core_width [expr {$core_ux - $core_lx}]
set core_height [expr {$core_uy - $core_ly}]
set free_height [expr {$core_height - [tcl::mathop::+ {*}$row_heights]}]
set weight_sum [tcl::mathop::+ {*}$plan_channel_weights]
set channels [lmap weight $plan_channel_weights { expr {$free_height * $weight / $weight_sum} }]
if {[lindex $channels end] < 30.0} {
  error "floorplan.tcl: the core is too short for five macro rows ($free_height um left for channels)"
}

# MACROS
# Rows start on the site grid and the strips sit flush with the core's west and east edges. A macro lower than its
# row keeps its pin edge on the row's channel side.
set row_bottom $core_ly
set row_index 0
set macro_boxes {}
foreach row $plan_rows height $row_heights {
  if {$row_index == [llength $plan_rows] - 1} {
    set row_bottom [expr {$core_uy - $height}]
  }
  set row_bottom [expr {$core_ly + floor(($row_bottom - $core_ly) / $row_height) * $row_height}]
  set slot 0
  foreach {wrapper orient} $row {
    set inst [find_macro $wrapper]
    lassign [size_of $inst] width macro_height
    if {$slot == 0} {
      set x $core_lx
    } else {
      set x [expr {floor(($core_ux - $width) / $site_width) * $site_width}]
    }
    set y $row_bottom
    if {$orient eq "FS"} {
      set y [expr {$core_ly + floor(($row_bottom + $height - $macro_height - $core_ly) / $row_height) * $row_height}]
    }
    $inst setOrient [dict get {N R0 FS MX} $orient]
    $inst setLocation [to_dbu $x] [to_dbu $y]
    $inst setPlacementStatus FIRM
    lappend macro_boxes [list $x $y [expr {$x + $width}] [expr {$y + $macro_height}]]
    puts [format "macro %-24s row %d %s %-2s at (%.2f, %.2f)" $wrapper [expr {$row_index + 1}] \
      [lindex {west east} $slot] $orient $x $y]
    incr slot
  }
  if {$row_index < [llength $channels]} {
    set row_bottom [expr {$row_bottom + $height + [lindex $channels $row_index]}]
  }
  incr row_index
}

# HALOS
foreach box $macro_boxes {
  lassign $box x1 y1 x2 y2
  odb::dbBlockage_create $block \
    [to_dbu [expr {max($core_lx, $x1 - $plan_macro_halo)}]] [to_dbu [expr {max($core_ly, $y1 - $plan_macro_halo)}]] \
    [to_dbu [expr {min($core_ux, $x2 + $plan_macro_halo)}]] [to_dbu [expr {min($core_uy, $y2 + $plan_macro_halo)}]]
}

# KEEP-OUT
# The north-east corner is reserved for a process monitor, so it gets a hard placement blockage and an obstruction on
# every routing and cut layer, which also keeps the supply straps out.
set keepout [list [expr {$core_ux - $plan_keepout}] [expr {$core_uy - $plan_keepout}] $core_ux $core_uy]
foreach box $macro_boxes {
  lassign $box x1 y1 x2 y2
  if {$x2 > [lindex $keepout 0] && $y2 > [lindex $keepout 1]} {
    error "floorplan.tcl: a macro at ($x1, $y1) reaches into the keep-out"
  }
}
lassign [lmap value $keepout { to_dbu $value }] keep_x1 keep_y1 keep_x2 keep_y2
odb::dbBlockage_create $block $keep_x1 $keep_y1 $keep_x2 $keep_y2
foreach layer [$tech getLayers] {
  if {[$layer getType] in {ROUTING CUT}} {
    odb::dbObstruction_create $block $layer $keep_x1 $keep_y1 $keep_x2 $keep_y2
  }
}

# Rows that reach the keep-out, or the row just below it, end a micron short of its west edge. A cell's NWell
# reaches 0.16 um past its outline, so a row that ended on the edge put well shapes inside the corner.
set keep_margin [to_dbu 1.0]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMax] <= $keep_x1 - $keep_margin || [$box yMax] <= $keep_y1 - $keep_margin} {
    continue
  }
  lassign [$row getOrigin] row_x row_y
  set site [$row getSite]
  set spacing [$row getSpacing]
  set name [$row getName]
  set orient [$row getOrient]
  set sites [expr {($keep_x1 - $keep_margin - $row_x) / $spacing}]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block $name $site $row_x $row_y $orient HORIZONTAL $sites $spacing
  }
}

# CHANNEL MOUTHS
# Cells packed at the ends of a channel leave no room for the wires that enter it from the pads.
set mouth_width 20.0
set channel_bottom $core_ly
foreach height [lrange $row_heights 0 end-1] channel $channels {
  set channel_bottom [expr {$channel_bottom + $height}]
  foreach mouth_x [list $core_lx [expr {$core_ux - $mouth_width}]] {
    set mouth [odb::dbBlockage_create $block [to_dbu $mouth_x] [to_dbu $channel_bottom] \
      [to_dbu [expr {$mouth_x + $mouth_width}]] [to_dbu [expr {$channel_bottom + $channel}]]]
    $mouth setMaxDensity 50
  }
  set channel_bottom [expr {$channel_bottom + $channel}]
}

# REPORT
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master isCore]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set report [open $::env(REPORTS_DIR)/lowick_floorplan.rpt w]
foreach channel_out [list stdout $report] {
  puts $channel_out [format "core %.2f x %.2f um, keep-out %.0f um square included" $core_width $core_height $plan_keepout]
  puts $channel_out [format "cells %.0f um2, SRAMs %.0f um2, utilization %.1f%%" $cell_area $macro_area \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
  puts $channel_out [format "spine %.2f um, channels %s um" [expr {$core_width - 2 * $plan_slot_width}] \
    [join [lmap channel $channels { format %.1f $channel }] " "]]
}
close $report
