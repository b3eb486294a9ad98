source $::env(SCRIPTS_DIR)/load.tcl
load_design eco1_1_patch.odb 5_route.sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc read_names {path} {
  set file [open $path]
  set names [split [string trim [read $file]] "\n"]
  close $file
  return $names
}

set new_cells {}
foreach name [read_names $::env(RESULTS_DIR)/eco1_patch_cells.txt] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco1_place.tcl: new cell $name is not in the database"
  }
  lappend new_cells $inst
}

# FILLERS
set fillers 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
    incr fillers
  }
}
puts "eco1_place: $fillers filler cells removed"

# ROOM FOR NEW CELLS
# Decaps fill every gap wider than four sites, so the ones that a new cell lands on, or that lie within its own
# width of it in its row and the rows above and below, come out. They go back into what is left free before routing.
set row_box [[lindex [$block getRows] 0] getBBox]
set row_height [expr {[$row_box yMax] - [$row_box yMin]}]
set bucket_size [expr {50 * $dbu}]
set decaps [dict create]
foreach inst [$block getInsts] {
  if {[string match sg13g2_decap_* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    dict lappend decaps "[expr {[$box xMin] / $bucket_size}],[expr {[$box yMin] / $bucket_size}]" \
      [list $inst [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc free_room {cells reach rows} {
  global decaps bucket_size row_height
  set freed 0
  foreach cell $cells {
    set box [$cell getBBox]
    set width [expr {[$box xMax] - [$box xMin]}]
    set x1 [expr {[$box xMin] - $reach * $width}]
    set x2 [expr {[$box xMax] + $reach * $width}]
    set y1 [expr {[$box yMin] - $rows * $row_height}]
    set y2 [expr {[$box yMax] + $rows * $row_height}]
    for {set bx [expr {$x1 / $bucket_size - 1}]} {$bx <= $x2 / $bucket_size} {incr bx} {
      for {set by [expr {$y1 / $bucket_size - 1}]} {$by <= $y2 / $bucket_size} {incr by} {
        if {![dict exists $decaps "$bx,$by"]} {
          continue
        }
        set left {}
        foreach entry [dict get $decaps "$bx,$by"] {
          lassign $entry inst dx1 dy1 dx2 dy2
          if {$dx2 > $x1 && $dx1 < $x2 && $dy2 > $y1 && $dy1 < $y2} {
            odb::dbInst_destroy $inst
            incr freed
          } else {
            lappend left $entry
          }
        }
        dict set decaps "$bx,$by" $left
      }
    }
  }
  return $freed
}

# LEGALIZATION
# Where the legalizer finds no room, as for a flop in a row of logic, more decaps come out around every new cell and
# it starts again from the same places. A legalization that takes a new cell more than 50 um from its start counts as
# finding no room too: with the first, narrowest room the new flops of the lead's sum and the accumulator's first
# add went up to 367 um from where the patch put them (R16 scratch), far from their logic and from their clock leaf.
proc farthest_move {cells start} {
  set farthest 0
  foreach cell $cells {
    lassign [lindex [dict get $start [$cell getName]] 0] x y
    lassign [$cell getLocation] now_x now_y
    set farthest [expr {max($farthest, abs($now_x - $x) + abs($now_y - $y))}]
  }
  return $farthest
}
set start [dict create]
foreach cell $new_cells {
  dict set start [$cell getName] [list [$cell getLocation] [$cell getOrient]]
}
foreach {reach rows} {1 1 4 3 12 6} {
  set freed [free_room $new_cells $reach $rows]
  puts "eco1_place: $freed decaps removed within $reach cell widths and $rows rows of [llength $new_cells] new cells"
  foreach cell $new_cells {
    lassign [dict get $start [$cell getName]] location orient
    $cell setOrient $orient
    $cell setLocation {*}$location
    $cell setPlacementStatus PLACED
  }
  set kept [dict create]
  foreach inst [$block getInsts] {
    if {[dict exists $start [$inst getName]]} {
      continue
    }
    dict set kept [$inst getName] [list $inst [$inst getPlacementStatus] [$inst getLocation]]
    $inst setPlacementStatus LOCKED
  }
  set failed [catch {detailed_placement -max_displacement {1000 400}} message]
  foreach {name entry} $kept {
    [lindex $entry 0] setPlacementStatus [lindex $entry 1]
  }
  if {!$failed} {
    set farthest [expr {[farthest_move $new_cells $start] / double([$block getDbUnitsPerMicron])}]
    if {$farthest <= 50.0 || $reach == 12} {
      puts [format "eco1_place: legal with decaps freed within %d cell widths and %d rows, farthest move %.1f um" \
        $reach $rows $farthest]
      break
    }
    puts [format "eco1_place: a new cell moved %.1f um, so more room is freed" $farthest]
    continue
  }
  puts "eco1_place: detailed_placement failed ($message)"
}
if {$failed} {
  error "eco1_place.tcl: the new cells found no legal places"
}
set moved 0
dict for {name entry} $kept {
  lassign $entry inst status location
  if {[$inst getLocation] ne $location} {
    incr moved
  }
}
if {$moved > 0} {
  error "eco1_place.tcl: $moved cells outside the change moved"
}
check_placement -verbose

# SIZING OF THE NEW CELLS
# Legalization takes the new cells 32 um from their start on average, and new flops up to 950 um where a row of logic
# has no room, so the copied lane select, start select and phase adder reach their loads over longer wires than ABC
# sized them for: setup at slow read -0.077 ns at the start places and -2.23 ns (E12) to -2.93 ns (E13) once legal,
# against -0.91 ns in E8. The new cells alone are then upsized (and their input pins swapped) on the placement's
# wire estimates, with every release cell held as it is, and legalized again with every other cell locked. Buffering
# is left out, since it would change nets that release cells drive. In a scratch run on E13's placed database this
# took the estimate from -2.93 ns to -0.04 ns with 37 cells upsized, and to -0.24 ns once legal again.
set ::clock_tree_built 1
read_sdc $::env(LOWICK_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set new_names [dict create]
foreach cell $new_cells {
  dict set new_names [$cell getName] 1
}
set held {}
foreach inst [$block getInsts] {
  if {![dict exists $new_names [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
set instances_before [llength [$block getInsts]]
estimate_parasitics -placement
puts [format "eco1_place: setup at slow before sizing %.3f ns" [sta::worst_slack -max -scene slow]]
repair_timing -setup -setup_margin 0.2 -sequence "sizeup,swap" -skip_buffering -skip_gate_cloning
puts [format "eco1_place: setup at slow after sizing %.3f ns, before legalizing again" [sta::worst_slack -max -scene slow]]
foreach inst $held {
  $inst setDoNotTouch 0
}
if {[llength [$block getInsts]] != $instances_before} {
  error "eco1_place.tcl: the sizing of the new cells added or removed cells"
}
foreach {reach rows} {1 1 4 3 12 6} {
  puts "eco1_place: [free_room $new_cells $reach $rows] decaps removed around the sized cells"
  set kept [dict create]
  foreach inst [$block getInsts] {
    if {[dict exists $new_names [$inst getName]]} {
      continue
    }
    dict set kept [$inst getName] [list $inst [$inst getPlacementStatus] [$inst getLocation]]
    $inst setPlacementStatus LOCKED
  }
  set failed [catch {detailed_placement -max_displacement {1000 400}} message]
  foreach {name entry} $kept {
    [lindex $entry 0] setPlacementStatus [lindex $entry 1]
  }
  if {!$failed} {
    break
  }
  puts "eco1_place: detailed_placement after sizing failed ($message)"
}
if {$failed} {
  error "eco1_place.tcl: the sized new cells found no legal places"
}
dict for {name entry} $kept {
  lassign $entry inst status location
  if {[$inst getLocation] ne $location} {
    error "eco1_place.tcl: $name outside the change moved"
  }
}
check_placement -verbose
estimate_parasitics -placement
puts [format "eco1_place: setup at slow after sizing, legal %.3f ns" [sta::worst_slack -max -scene slow]]

set distances {}
set total 0.0
foreach cell $new_cells {
  lassign [lindex [dict get $start [$cell getName]] 0] x0 y0
  lassign [$cell getLocation] x y
  set distance [expr {double(abs($x - $x0) + abs($y - $y0)) / $dbu}]
  set total [expr {$total + $distance}]
  lappend distances [list [$cell getName] [[$cell getMaster] getName] $distance]
}
set distances [lsort -real -decreasing -index 2 $distances]
puts [format "eco1_place: %d new cells legalized, %.1f um from their start on average, %.1f um at most" \
  [llength $new_cells] [expr {$total / max(1, [llength $new_cells])}] [lindex $distances 0 2]]
foreach entry [lrange $distances 0 4] {
  puts [format "eco1_place: %s (%s) moved %.1f um" {*}$entry]
}

write_db $::env(RESULTS_DIR)/eco1_2_place.odb
