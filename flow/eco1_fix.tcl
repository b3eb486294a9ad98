# Fixed wires for the first session of the ECO's route step (flow/eco1_route.tcl, part "fixed"): the changed nets are
# routed once while the router may move no other net.
#
# On a routed database the detailed router rips up, in the iterations that clear violations, any net in a violation
# near the nets it routes, so the patch of 250 nets moved 131 neighbouring nets in E3's route step (the ECO's
# nets_rerouted goal). The router reads a net whose wire begins with a path of type FIXED as a fixed net: it never
# rips it up and does not write it back, and with a fixed net in the design its first iterations route only the nets
# that have no wire. So for the length of the route each signal net that keeps its wire is given a copy of that wire
# whose paths are FIXED, the wire itself is detached and kept, and after the route the copy goes and the kept wire is
# attached again. Extraction, timing, the GDS and sign-off read each net's own wire as before. On E3's routed
# database the copies' NETS section of the DEF equals the wires' with FIXED read as ROUTED, and the DEF after release
# equals the DEF before, byte for byte (24 s for 68,441 nets and 2,972,303 wire opcodes).
#
# A net keeps its wire through the route (is fixed) unless it has no wire or, after an earlier route in the session,
# its pins or their cells' places changed. The route step removes the wire of every net whose pins the patch changed
# before it routes.
#
# A violation in the router's report that names a net routed in the session, a patch cell or a cell placed or changed
# since the wrapper was installed is the route's own; one that names only fixed nets, supply nets and unchanged cells
# lies on the released database's wiring. eco1_fix::split_report gives both counts. E5's fixed route left 175
# violations of its own and none of the other kind.

namespace eval eco1_fix {
  variable fixed {}
  variable pins {}
  variable snapshot_taken 0
  # Every net that a route since the wrapper was installed has routed, as a dict.
  variable routed {}
  variable cells {}
  variable cells_taken 0
  # Iterations of the fixed route, and routes so far in this session.
  variable end_iteration 6
  variable routes 0
}

# Pins of every signal net, each with its cell's place and orientation, sorted.
proc eco1_fix::pin_signatures {block} {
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

proc eco1_fix::snapshot {} {
  variable pins
  variable snapshot_taken
  set pins [pin_signatures [ord::get_db_block]]
  set snapshot_taken 1
}

# A copy of a wire on its net, path for path, with every path of type FIXED. Returns the number of opcodes copied.
proc eco1_fix::copy_fixed {net wire} {
  set copy [odb::dbWire_create $net]
  set decoder [odb::new_dbWireDecoder]
  set encoder [odb::new_dbWireEncoder]
  $decoder begin $wire
  $encoder begin $copy
  set count 0
  set rects none
  set rect 0
  while {1} {
    set op [$decoder next]
    incr count
    if {$op == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    switch -- $op \
      $odb::dbWireDecoder_PATH {
        set layer [$decoder getLayer]
        if {[$decoder peek] == $odb::dbWireDecoder_RULE} {
          $decoder next
          $encoder newPath $layer FIXED [$decoder getRule]
        } else {
          $encoder newPath $layer FIXED
        }
      } \
      $odb::dbWireDecoder_JUNCTION {
        set junction [$decoder getJunctionValue]
        if {[$decoder peek] == $odb::dbWireDecoder_RULE} {
          $decoder next
          $encoder newPath $junction FIXED [$decoder getRule]
        } else {
          $encoder newPath $junction FIXED
        }
      } \
      $odb::dbWireDecoder_SHORT {
        set junction [$decoder getJunctionValue]
        set layer [$decoder getLayer]
        if {[$decoder peek] == $odb::dbWireDecoder_RULE} {
          $decoder next
          $encoder newPathShort $junction $layer FIXED [$decoder getRule]
        } else {
          $encoder newPathShort $junction $layer FIXED
        }
      } \
      $odb::dbWireDecoder_VWIRE {
        set junction [$decoder getJunctionValue]
        set layer [$decoder getLayer]
        if {[$decoder peek] == $odb::dbWireDecoder_RULE} {
          $decoder next
          $encoder newPathVirtualWire $junction $layer FIXED [$decoder getRule]
        } else {
          $encoder newPathVirtualWire $junction $layer FIXED
        }
      } \
      $odb::dbWireDecoder_POINT {
        $encoder addPoint {*}[$decoder getPoint]
      } \
      $odb::dbWireDecoder_POINT_EXT {
        $encoder addPoint {*}[$decoder getPoint_ext]
      } \
      $odb::dbWireDecoder_VIA {
        $encoder addVia [$decoder getVia]
      } \
      $odb::dbWireDecoder_TECH_VIA {
        $encoder addTechVia [$decoder getTechVia]
      } \
      $odb::dbWireDecoder_RECT {
        # The decoder gives a rectangle's offsets only through reference arguments, which Tcl cannot pass, so they
        # are read from the wire's own opcodes: a RECT opcode (14 in its low four bits) holds the first offset and
        # the three opcodes after it the others, in the order of dbWireEncoder::addRect.
        if {$rects eq "none"} {
          set rects {}
          for {set i 0} {$i < [$wire length]} {incr i} {
            if {([$wire getOpcode $i] & 0x0F) == 14} {
              lappend rects $i
            }
          }
        }
        set i [lindex $rects $rect]
        incr rect
        $encoder addRect [$wire getData $i] [$wire getData [expr {$i + 1}]] [$wire getData [expr {$i + 2}]] \
          [$wire getData [expr {$i + 3}]]
      } \
      $odb::dbWireDecoder_ITERM {
        $encoder addITerm [$decoder getITerm]
      } \
      $odb::dbWireDecoder_BTERM {
        $encoder addBTerm [$decoder getBTerm]
      } \
      default {
        error "eco1_fix: opcode $op of net [$net getName] has no copy"
      }
  }
  $encoder end
  odb::delete_dbWireDecoder $decoder
  odb::delete_dbWireEncoder $encoder
  return $count
}

# Fixes every signal net that keeps its wire; returns the names of the nets that the route is to route.
proc eco1_fix::fix {} {
  variable fixed
  variable pins
  variable snapshot_taken
  variable routed
  set block [ord::get_db_block]
  set now [pin_signatures $block]
  set fixed {}
  set now_routed {}
  set ops 0
  dict for {name signature} $now {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire eq "NULL" || ($snapshot_taken && (![dict exists $pins $name] || [dict get $pins $name] ne $signature))} {
      if {[llength $signature] > 1} {
        lappend now_routed $name
        dict set routed $name 1
      }
      continue
    }
    $wire detach
    incr ops [copy_fixed $net $wire]
    lappend fixed [list $net $wire]
  }
  puts "eco1_fix: [llength $fixed] nets fixed ($ops opcodes), [llength $now_routed] nets to route"
  return $now_routed
}

# Gives every fixed net its own wire back.
proc eco1_fix::release {} {
  variable fixed
  foreach entry $fixed {
    lassign $entry net wire
    set copy [$net getWire]
    if {$copy ne "NULL"} {
      odb::dbWire_destroy $copy
    }
    $wire attach $net
  }
  puts "eco1_fix: [llength $fixed] nets released"
  set fixed {}
  snapshot
}

# Every cell's place and master when the wrapper was installed, or at the first route when no database was loaded
# then.
proc eco1_fix::cell_signatures {} {
  set result [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set result [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
  }
  return $result
}

# True when a cell is new, moved or resized since the wrapper was installed.
proc eco1_fix::cell_changed {name} {
  variable cells
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL" || ![dict exists $cells $name]} {
    return 1
  }
  return [expr {[dict get $cells $name] ne [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]}]
}

# The violations of a router's report, as {count of the routes' own (naming a net that a route since the install
# routed), count on fixed wires only, names of the signal
# nets in the route's own, fixed ones beside routed ones included}. A source that is neither a net nor a cell counts
# as the route's own. A missing report is an error.
proc eco1_fix::split_report {path} {
  variable routed
  if {$path eq "" || ![file exists $path]} {
    error "eco1_fix: no router report $path to read"
  }
  set patch_cells {}
  if {[info exists ::env(RESULTS_DIR)] && [file exists $::env(RESULTS_DIR)/eco1_patch_cells.txt]} {
    set file [open $::env(RESULTS_DIR)/eco1_patch_cells.txt]
    foreach name [split [string trim [read $file]] "\n"] {
      dict set patch_cells $name 1
    }
    close $file
  }
  set own 0
  set on_fixed 0
  set names [dict create]
  set file [open $path]
  foreach line [split [read $file] "\n"] {
    if {![regexp {^\s*srcs:(.*)$} $line -> srcs]} {
      continue
    }
    set mine 0
    set here {}
    # Split on white space, not as a Tcl list: a net such as u_core.rot_tag\[0\] keeps its backslashes.
    foreach src [regexp -all -inline {\S+} $srcs] {
      if {[regexp {^net:(.*)$} $src -> name]} {
        if {$name ni {VDD VSS}} {
          lappend here $name
        }
        if {[dict exists $routed $name]} {
          set mine 1
        }
      } elseif {[regexp {^inst:(.*)$} $src -> name]} {
        if {[dict exists $patch_cells $name] || [cell_changed $name]} {
          set mine 1
        }
      } else {
        set mine 1
      }
    }
    if {$mine} {
      incr own
      foreach name $here {
        dict set names $name 1
      }
    } else {
      incr on_fixed
    }
  }
  close $file
  return [list $own $on_fixed [dict keys $names]]
}

# detailed_route once with every net that keeps its wire fixed. With its neighbours fixed the router clears most of
# its violations and then stalls (E5's first route: 770, 254, 282, 215, 197, 183, then 175 to 169 at each iteration
# up to the 9th, on Metal2 shorts and spacings between a new wire and a fixed one in the crowded rows beside the new
# cells), so a fixed route stops after a few iterations and leaves the rest to the router's own route. That route
# must run in a new OpenROAD session: the router reads the design once per session and keeps each net's fixed flag
# and wiring for its later routes (E5: a second fixed route after freeing the 111 nets that the first one's
# violations named ended at 177, and an unfixed route in the same session then ended at 177 too and wrote no wire
# for the 68,244 nets that it still took as fixed). A route that stops still releases the fixed nets before its
# error goes on.
proc eco1_fix_route {args} {
  # Installed before a script loads its database, the wrapper takes the cells at the first route.
  if {!$eco1_fix::cells_taken} {
    set eco1_fix::cells [eco1_fix::cell_signatures]
    set eco1_fix::cells_taken 1
  }
  if {$eco1_fix::routes > 0} {
    error "eco1_fix: a second detailed route in one session would read the first one's fixed nets"
  }
  incr eco1_fix::routes
  # The flow passes its own last iteration (64 by default), which a fixed route does not reach.
  set fixed_args $args
  set at [lsearch -exact $fixed_args -droute_end_iter]
  if {$at >= 0} {
    set fixed_args [lreplace $fixed_args $at [expr {$at + 1}]]
  }
  lappend fixed_args -droute_end_iter $eco1_fix::end_iteration
  eco1_fix::fix
  set failed [catch {eco1_fix::detailed_route_unfixed {*}$fixed_args} message options]
  eco1_fix::release
  if {$failed} {
    return -options $options $message
  }
  set at [lsearch -exact $args -output_drc]
  if {$at >= 0} {
    lassign [eco1_fix::split_report [lindex $args [expr {$at + 1}]]] own on_fixed
    puts "eco1_fix: $own violations of the route's own, $on_fixed on fixed wires only"
  }
}

# From here on detailed_route fixes. The router's own command stays reachable under another name.
proc eco1_fix_install {} {
  if {[info commands ::eco1_fix::detailed_route_unfixed] eq ""} {
    if {[ord::get_db_block] ne "NULL"} {
      set ::eco1_fix::cells [eco1_fix::cell_signatures]
      set ::eco1_fix::cells_taken 1
    }
    rename ::detailed_route ::eco1_fix::detailed_route_unfixed
    proc ::detailed_route {args} {
      eco1_fix_route {*}$args
      return
    }
  }
}
