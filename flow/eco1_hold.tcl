# Held wires for the ECO's detailed routes: a trial, used by no make target.
#
# Five route steps with it on E3's placed database (H1 to H5 in the run record of E4) did not converge: the held
# route left 62 to 199 violations beside held wires, and the router's own route after it kept 62 to 87, where E3's
# route step, with nothing held, ended with 0. It is kept for the record and for a later attempt; the ECO's route
# (flow/eco1_route.tcl) and repair (flow/eco.tcl) do not source it.
#
# On a routed database the detailed router rips up any net that lies in a region where it clears a violation, so a
# patch of 250 nets moved 127 neighbouring nets in E2 and E3 (the ECO's nets_rerouted goal). The router never moves a
# special net, so for the length of one detailed route every routed signal net that is not to be routed again is
# made special, its wire is detached and kept, and each of its shapes stands as a special wire; the router then sees
# them as fixed shapes. After the route the special wires go, the kept wire is attached again and the net is a
# signal net once more, so that extraction, timing, the GDS and sign-off read the wire as before.
#
# A net is routed again (not held) when it has no wire, or when its pins or their cells' places differ from those at
# the end of the last held route (a diode from the antenna repair). Before the first held route only the nets
# without a wire are routed: both the ECO's route step and the release's repair script remove the wire of every net
# whose pins they change. eco1_hold_install wraps the detailed_route command with that rule, so that the release's
# repair script (flow/eco.tcl) runs unchanged on the ECO.

namespace eval eco1_hold {
  variable held {}
  variable pins {}
  variable snapshot_taken 0
  variable vias {}
  # Bins for the pin windows (database units), and the margin round each pin to be routed (um).
  variable bin 20000
  variable margin_um 0.5
  # Iterations of a held route.
  variable held_iterations 5
}

# Pins of every signal net, each with its cell's place and orientation, sorted.
proc eco1_hold::pin_signatures {block} {
  set result [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set names {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend names [list [$inst getName] [[$iterm getMTerm] getName] [$inst getLocation] [$inst getOrient]]
    }
    foreach bterm [$net getBTerms] {
      lappend names [$bterm getName]
    }
    dict set result [$net getName] [lsort $names]
  }
  return $result
}

proc eco1_hold::snapshot {} {
  variable pins
  variable snapshot_taken
  set pins [pin_signatures [ord::get_db_block]]
  set snapshot_taken 1
}

# Offset of a via's origin from the lower left corner of its box.
proc eco1_hold::via_origin {via} {
  variable vias
  set name [$via getName]
  if {![dict exists $vias $name]} {
    set box [$via getBBox]
    dict set vias $name [list [$box xMin] [$box yMin]]
  }
  return [dict get $vias $name]
}

# Every shape of a wire, as {layer x1 y1 x2 y2} for a wire and {via x y x1 y1 x2 y2} for a via at its origin.
proc eco1_hold::wire_shapes {wire} {
  set itr [odb::new_dbWirePathItr]
  set path [odb::new_dbWirePath]
  set pathshape [odb::new_dbWirePathShape]
  set shapes {}
  $itr begin $wire
  while {[$itr getNextPath $path]} {
    while {[$itr getNextShape $pathshape]} {
      set shape [odb::dbWirePathShape_shape_get $pathshape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lassign [via_origin $via] dx dy
        lappend shapes [list $via [expr {[$shape xMin] - $dx}] [expr {[$shape yMin] - $dy}] \
          [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      } else {
        lappend shapes [list [odb::dbWirePathShape_layer_get $pathshape] \
          [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  odb::delete_dbWirePathItr $itr
  odb::delete_dbWirePath $path
  odb::delete_dbWirePathShape $pathshape
  return $shapes
}

# The pins of the nets to be routed, each grown by the margin, in bins of 20 um.
proc eco1_hold::pin_windows {block names margin} {
  variable bin
  set windows [dict create]
  foreach name $names {
    foreach iterm [[$block findNet $name] getITerms] {
      set box [$iterm getBBox]
      set x1 [expr {[$box xMin] - $margin}]
      set y1 [expr {[$box yMin] - $margin}]
      set x2 [expr {[$box xMax] + $margin}]
      set y2 [expr {[$box yMax] + $margin}]
      for {set bx [expr {$x1 / $bin}]} {$bx <= $x2 / $bin} {incr bx} {
        for {set by [expr {$y1 / $bin}]} {$by <= $y2 / $bin} {incr by} {
          dict lappend windows "$bx,$by" [list $x1 $y1 $x2 $y2]
        }
      }
    }
  }
  return $windows
}

# True when a shape's box meets one of the windows.
proc eco1_hold::near_pin {windows x1 y1 x2 y2} {
  variable bin
  for {set bx [expr {$x1 / $bin}]} {$bx <= $x2 / $bin} {incr bx} {
    for {set by [expr {$y1 / $bin}]} {$by <= $y2 / $bin} {incr by} {
      if {![dict exists $windows "$bx,$by"]} {
        continue
      }
      foreach box [dict get $windows "$bx,$by"] {
        lassign $box wx1 wy1 wx2 wy2
        if {$x1 < $wx2 && $x2 > $wx1 && $y1 < $wy2 && $y2 > $wy1} {
          return 1
        }
      }
    }
  }
  return 0
}

# Holds every routed signal net that is not to be routed again and has no shape within the margin of a pin of a net
# that is: the router computes the pins' access points with the special wires in place, and a held wire beside a
# pin left it with none (DRT-0218, "Guide is not connected to design", on 1,002 nets in the first try). A net near
# such a pin keeps its wire but stays free, as every net was before. Returns the names of the nets to be routed.
proc eco1_hold::hold {} {
  variable held
  variable pins
  variable snapshot_taken
  variable margin_um
  set block [ord::get_db_block]
  set now [pin_signatures $block]
  set held {}
  set free {}
  set candidates {}
  dict for {name signature} $now {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire eq "NULL" || ($snapshot_taken && (![dict exists $pins $name] || [dict get $pins $name] ne $signature))} {
      if {[llength $signature] > 1} {
        lappend free $name
      }
    } else {
      lappend candidates [list $net $wire]
    }
  }
  set windows [pin_windows $block $free [expr {round($margin_um * [$block getDbUnitsPerMicron])}]]
  set near 0
  set near_names {}
  set count 0
  foreach pair $candidates {
    lassign $pair net wire
    set shapes [wire_shapes $wire]
    set close 0
    # A net with a non-default rule (the clock tree's) stays held: left free beside a pin, the router moved clock
    # trunks and leaves and left 62 violations against their wider spacing that no iteration cleared (fourth try).
    if {[$net getNonDefaultRule] ne "NULL" || [$net getSigType] eq "CLOCK"} {
      set shapes_checked {}
    } else {
      set shapes_checked $shapes
    }
    foreach shape $shapes_checked {
      if {[near_pin $windows {*}[lrange $shape end-3 end]]} {
        set close 1
        break
      }
    }
    if {$close} {
      incr near
      lappend near_names [$net getName]
      continue
    }
    set swire [odb::dbSWire_create $net ROUTED]
    foreach shape $shapes {
      if {[llength $shape] == 7} {
        odb::dbSBox_create $swire [lindex $shape 0] [lindex $shape 1] [lindex $shape 2] NONE
      } else {
        odb::dbSBox_create $swire {*}$shape NONE
      }
      incr count
    }
    $wire detach
    $net setSpecial
    lappend held [list $net $wire [take_guides $net]]
  }
  variable left_free $near_names
  puts "eco1_hold: [llength $held] nets held with $count shapes, $near nets beside a pin to be routed left free,\
    [llength $free] nets to route"
  return $free
}

# The router reads the global route's guides of special nets too, and stops on them ("Guide is not connected to
# design", DRT-0218, on the held nets in the second try), so a held net's guides are kept aside and removed.
proc eco1_hold::take_guides {net} {
  set guides {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
      [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
  }
  foreach guide [$net getGuides] {
    odb::dbGuide_destroy $guide
  }
  return $guides
}

# A new guide goes first in its net's list, so they are made again last to first, and the order stays as it was.
proc eco1_hold::give_guides {net guides} {
  foreach guide [lreverse $guides] {
    lassign $guide layer via_layer x1 y1 x2 y2 congested jumper connected
    set copy [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x1 $y1 $x2 $y2] $congested]
    $copy setIsJumper $jumper
    $copy setIsConnectedToTerm $connected
  }
}

# Gives every held net its own wire and guides back.
proc eco1_hold::release {} {
  variable held
  foreach entry $held {
    lassign $entry net wire guides
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    $net clearSpecial
    $wire attach $net
    give_guides $net $guides
  }
  puts "eco1_hold: [llength $held] nets released"
  set held {}
  snapshot
}

# detailed_route with every other net held. A route that stops still releases the held nets before the error goes on.
proc eco1_hold_route {args} {
  # The pins' access points are found first with no net held, as for the release's route, and the held route reads
  # them from the database (-no_pin_access): computed with the special wires in place, they moved the pins of free
  # nets under held wires (DRT-0218 in the first try, and 199 spacing violations that no iteration cleared in the
  # third, all between a held net and a free one beside it).
  set access_args {}
  foreach {key} {-db_process_node -via_in_pin_bottom_layer -via_in_pin_top_layer -via_access_layer
    -bottom_routing_layer -top_routing_layer -min_access_points} {
    set at [lsearch -exact $args $key]
    if {$at >= 0} {
      lappend access_args $key [lindex $args [expr {$at + 1}]]
    }
  }
  pin_access {*}$access_args

  # The held route stops after a few iterations: what it leaves is beside held wires, which it cannot move.
  set held_args $args
  set at [lsearch -exact $held_args -droute_end_iter]
  if {$at >= 0} {
    set held_args [lreplace $held_args $at [expr {$at + 1}]]
  }
  lappend held_args -no_pin_access -droute_end_iter $eco1_hold::held_iterations
  set free [eco1_hold::hold]
  set failed [catch {eco1_hold::detailed_route_unheld {*}$held_args} message options]
  eco1_hold::release
  if {$failed} {
    return -options $options $message
  }

  # A violation that the held route leaves is cleared by the router's own route with no net held, which rips up
  # only what lies where violations remain.
  set report ""
  set at [lsearch -exact $args -output_drc]
  if {$at >= 0} {
    set report [lindex $args [expr {$at + 1}]]
  }
  set left [eco1_hold::violation_count $report]
  puts "eco1_hold: the held route left $left violations"
  if {$left != 0} {
    eco1_hold::detailed_route_unheld {*}$args
    eco1_hold::snapshot
    puts "eco1_hold: route with no net held, [eco1_hold::violation_count $report] violations"
  }
  return $free
}

# Violations in a router's report; -1 when there is no report to read, so that the unheld route follows.
proc eco1_hold::violation_count {path} {
  if {$path eq "" || ![file exists $path]} {
    return -1
  }
  set file [open $path]
  set count [regexp -all -line {^violation type:} [read $file]]
  close $file
  return $count
}

# From here on detailed_route holds. The router's own command stays reachable under another name.
proc eco1_hold_install {} {
  if {[info commands ::eco1_hold::detailed_route_unheld] eq ""} {
    rename ::detailed_route ::eco1_hold::detailed_route_unheld
    proc ::detailed_route {args} {
      eco1_hold_route {*}$args
      return
    }
  }
}
