source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc

set ::clock_tree_built 1
read_sdc $::env(LOWICK_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
# SMALLEST BUFFERS
# Repair here cannot see the wire of a net that it creates (see PASSES), and a routed wire runs well past what the
# placement suggests: on R16's routed database, one in ten signal nets with a half-perimeter of 200 um or more had
# over 1.6 times the wire capacitance of that half-perimeter at the kit's signal wire rate, and the longest ratio was
# 6.0. There, repair_design split a long net with a sg13g2_buf_1 (0.3 pF limit at slow) in each pass, and after
# routing wire27269 drove 0.31 pF after the first pass and wire27327, the buffer of the second pass behind it, 306 fF
# on 1,115 um of half-perimeter. The buffers that repair adds here are therefore sg13g2_buf_4 or stronger (1.2 pF).
set_dont_use {sg13g2_buf_1 sg13g2_buf_2}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set eco_start [clock seconds]

proc stamp {step} {
  puts [format "eco: %-28s %5d s" $step [expr {[clock seconds] - $::eco_start}]]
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
    puts [format "eco: %s %s: setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns, TNS %.3f ns" $label $corner \
      [sta::worst_slack -max -scene $corner] [sta::total_negative_slack -max -scene $corner] \
      [sta::worst_slack -min -scene $corner] [sta::total_negative_slack -min -scene $corner]]
  }
}

extract_corners 5_4_eco_before
report_corners before
report_check_types -max_slew -max_capacitance -violators
stamp extraction

# NET SIGNATURES
# A net is routed again only when one of its pins changed: a new or removed pin, another master, or another place
# or orientation of its cell. Clock nets are compared too.
proc net_signatures {block} {
  set signatures [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
        [$inst getLocation] [$inst getOrient]]
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

# HELD CELLS
# Release 1.2's ECO names the patch's new cells in ECO_HOLD_CELLS. Setup repair then holds every other cell as the
# release placed and sized it, so that only the new cells and the buffers that repair adds change: a release cell
# that is upsized in a full row has to move, and the ECO's size goals allow no moved cell. repair_design and hold
# repair stop on a held cell when they buffer its net (RSZ-3006 on a held load, RSZ-3009 on a held driver), so they
# run with every cell free: the release cells that repair_design resizes are listed, and the pass stops if setup or
# hold repair changed the master of a release cell.
set held_names {}
if {[info exists ::env(ECO_HOLD_CELLS)]} {
  set file [open $::env(ECO_HOLD_CELLS)]
  set new_names [dict create]
  foreach name [split [string trim [read $file]] "\n"] {
    if {[$block findInst $name] eq "NULL"} {
      error "eco.tcl: new cell $name of ECO_HOLD_CELLS is not in the database"
    }
    dict set new_names $name 1
  }
  close $file
  foreach inst [$block getInsts] {
    if {![dict exists $new_names [$inst getName]] && ![$inst isDoNotTouch]} {
      lappend held_names [$inst getName]
    }
  }
  puts "eco: [llength $held_names] cells of the release held in repair, [dict size $new_names] new cells free"
}

proc hold_cells {names on} {
  set count 0
  foreach name $names {
    set inst [$::block findInst $name]
    if {$inst ne "NULL"} {
      $inst setDoNotTouch $on
      incr count
    }
  }
  return $count
}

# Runs one repair command with the held cells do-not-touch.
proc held {args} {
  if {[llength $::held_names] == 0} {
    return [uplevel 1 $args]
  }
  puts "eco: [hold_cells $::held_names 1] cells held for [lindex $args 0]"
  catch {uplevel 1 $args} result options
  hold_cells $::held_names 0
  return -options $options $result
}

# PASSES
# A pass repairs on extracted wires, routes the changed nets and extracts again. Nets that a pass creates have no
# extracted wires while it repairs, and its antenna repair lengthens and loads others, so a net can come out of a
# pass slower than repair saw it (R6: a repair_design fanout buffer, sg13g2_buf_1, drove table_mem0 A_DIN[12] and
# [28] with 1.14 ns edges against 0.6 after the first pass). Another pass runs while the extraction after the last
# still shows a miss that the ECO can repair, up to three: in R16, with two, the second pass's own new buffer was left
# over its capacitance limit.
set last_pass 3
for {set pass 1} {$pass <= $last_pass} {incr pass} {
  puts "eco: pass $pass"
  # The plain fillers leave room for new cells and antenna diodes.
  set fillers 0
  foreach inst [$block getInsts] {
    if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
      incr fillers
    }
  }
  puts "eco: $fillers filler cells removed"

  set before [net_signatures $block]
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }

  # REPAIR
  source $::env(FASTROUTE_TCL)
  global_route -start_incremental

  # Case analysis holds test_mode in every mode, so repair leaves its net alone. Its pad drove 95 pins across the die,
  # antenna diodes included, with a 2.5 ns edge against the pad's 1.2 ns limit (R5). A buffer near the pad takes
  # the load.
  set test_mode_pin [[$block findInst u_pad_test_mode] findITerm p2c]
  if {[$block findInst test_mode_buffer] eq "NULL"} {
    # The buffer goes on the load nearest to the pad, which lies in a row, so that the legalizer finds room there.
    set test_mode_loads {}
    lassign [$test_mode_pin getAvgXY] found pad_x pad_y
    set nearest_distance 1e12
    foreach iterm [[$test_mode_pin getNet] getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      lappend test_mode_loads [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      lassign [[$iterm getInst] getLocation] load_x load_y
      set distance [expr {abs($load_x - $pad_x) + abs($load_y - $pad_y)}]
      if {$distance < $nearest_distance} {
        set nearest_distance $distance
        set spot [list [expr {double($load_x) / $dbu}] [expr {double($load_y) / $dbu}]]
      }
    }
    insert_buffer -buffer_cell sg13g2_buf_16 -load_pins $test_mode_loads -location $spot \
      -buffer_name test_mode_buffer -net_name test_mode_buffered
    puts "eco: test_mode buffered for [llength $test_mode_loads] loads"
  }

  # SCAN ENABLE BRANCH
  # The shift repair gives the falling-edge TDM flops their own scan_en branch at the pad, but its hold repair then
  # put a chain of twelve buffers behind the pad for the rising-edge flops, ahead of the branch. The branch needs no
  # hold delay (its flops capture on the falling edge, half a period after the tester drives scan_en), and behind
  # the chain it missed shift setup by 0.105 ns on 77 endpoints (R6). The branch is taken from the pad again.
  set scan_en_net [[[$block findInst u_pad_scan_en] findITerm p2c] getNet]
  foreach inst [$block getInsts] {
    if {![string match scan_en_tdm_tx* [$inst getName]] || [[$inst getMaster] getName] ne "sg13g2_buf_8"} {
      continue
    }
    set input [$inst findITerm A]
    if {[$input getNet] ne $scan_en_net} {
      $input disconnect
      $input connect $scan_en_net
      puts "eco: [$inst getName] takes scan_en from the pad"
    }
  }

  # CLOCK TREE FANOUT
  # The tree builder left the root of the ring_clock tree driving 32 buffers in one column (the kit's fanout limit
  # is 8; R6). A tree buffer with more than 8 loads gets one sg13g2_buf_16 for each 8 of them, in order along the
  # longer side of their spread, so that every branch of that tree gains the same stage. Antenna diodes stay.
  set split 0
  foreach inst [$block getInsts] {
    if {![regexp {^(clkbuf_|clock_leaf_|clock_split_)} [$inst getName]]} {
      continue
    }
    set output [$inst findITerm X]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    set loads {}
    foreach iterm [[$output getNet] getITerms] {
      if {[$iterm isInputSignal] && ![string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} {
        lassign [$iterm getAvgXY] found x y
        lappend loads [list $iterm $x $y]
      }
    }
    if {[llength $loads] <= 8} {
      continue
    }
    set xs [lmap load $loads { lindex $load 1 }]
    set ys [lmap load $loads { lindex $load 2 }]
    set index [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >
      ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 1 : 2}]
    set loads [lsort -integer -index $index $loads]
    set groups [expr {([llength $loads] + 7) / 8}]
    set size [expr {([llength $loads] + $groups - 1) / $groups}]
    for {set first 0} {$first < [llength $loads]} {incr first $size} {
      set group [lrange $loads $first [expr {$first + $size - 1}]]
      set pins [lmap load $group { set iterm [lindex $load 0]; sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }]
      set x [expr {[tcl::mathop::+ {*}[lmap load $group { lindex $load 1 }]] / double([llength $group]) / $dbu}]
      set y [expr {[tcl::mathop::+ {*}[lmap load $group { lindex $load 2 }]] / double([llength $group]) / $dbu}]
      insert_buffer -buffer_cell sg13g2_buf_16 -load_pins $pins -location [list $x $y] \
        -buffer_name clock_split_$split -net_name clock_split_net_$split
      # insert_buffer appends a number to the names it is given, so the new net is found from a load.
      [[lindex $group 0 0] getNet] setSigType CLOCK
      incr split
    }
    puts "eco: [$inst getName] drove [llength $loads] loads, now $groups buffers"
  }

  # FAR CLOCK SINKS
  # A register more than 140 um from its leaf buffer, with a sg13g2_buf_16 of the same net within 30 um that drives
  # fewer than 8 loads, moves under that buffer (R6: u_freq_est.ana_phase_mem_din[29] 156 um from its leaf buffer,
  # 194 ps edge at typical against 150, with the net's two regrouped sink buffers beside it).
  set moved 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver ""
    set buffers {}
    set sinks {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal]} {
        set driver $inst
      } elseif {[$iterm isInputSignal] && [[$inst getMaster] getName] eq "sg13g2_buf_16"} {
        lappend buffers $inst
      } elseif {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" && [[$inst getMaster] isCore]} {
        lappend sinks $iterm
      }
    }
    if {$driver eq "" || [llength $buffers] == 0} {
      continue
    }
    lassign [$driver getLocation] driver_x driver_y
    foreach sink $sinks {
      lassign [[$sink getInst] getLocation] x y
      if {abs($x - $driver_x) + abs($y - $driver_y) <= 140 * $dbu} {
        continue
      }
      foreach buffer $buffers {
        lassign [$buffer getLocation] buffer_x buffer_y
        set buffer_net [[$buffer findITerm X] getNet]
        if {abs($x - $buffer_x) + abs($y - $buffer_y) <= 30 * $dbu && [llength [$buffer_net getITerms]] <= 8} {
          $sink disconnect
          $sink connect $buffer_net
          incr moved
          break
        }
      }
    }
  }
  puts "eco: $moved far clock sinks moved under a nearby sink buffer of their net"

  # CLOCK LEAVES OF NEW FLOPS
  # A new flop of release 1.2's patch takes a clock leaf with room near where the patch put it, and the place step
  # can then move it farther: on R16's clock-tree database the patch put advance_sum_reg[8], first_add_reg and
  # first_pending_reg on one leaf 161 to 248 um from the register whose leaf they took, and the layout of the same
  # patch had a 164 ps clock edge at typical on advance_sum_reg[8] against 150. A new clock pin more than 100 um from its
  # net's driver gets a sg13g2_buf_16 of its own, shared by the new far pins of that net in the same 150 um cell, as
  # the tree stage does for the release's sinks beyond 150 um (flow/post_cts.tcl). The release's sinks stay.
  if {[llength $held_names] > 0 && $pass == 1} {
    set leaf_buffers 0
    set leaf_sinks 0
    foreach net [$block getNets] {
      if {[$net getSigType] ne "CLOCK"} {
        continue
      }
      set driver ""
      set far [dict create]
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
        }
      }
      if {$driver eq ""} {
        continue
      }
      lassign [$driver getAvgXY] found driver_x driver_y
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![dict exists $new_names [$inst getName]]
            || [[$iterm getMTerm] getName] ne "CLK"} {
          continue
        }
        lassign [$iterm getAvgXY] found x y
        if {abs($x - $driver_x) + abs($y - $driver_y) <= 100 * $dbu} {
          continue
        }
        dict lappend far "[expr {$x / (150 * $dbu)}],[expr {$y / (150 * $dbu)}]" [list $iterm $x $y]
      }
      dict for {cell sinks} $far {
        set centre_x [expr {[tcl::mathop::+ {*}[lmap sink $sinks { lindex $sink 1 }]] / double([llength $sinks])}]
        set centre_y [expr {[tcl::mathop::+ {*}[lmap sink $sinks { lindex $sink 2 }]] / double([llength $sinks])}]
        set spot [lindex [lsort -real -index 0 [lmap sink $sinks {
          list [expr {abs([lindex $sink 1] - $centre_x) + abs([lindex $sink 2] - $centre_y)}] [lindex $sink 1] [lindex $sink 2]
        }]] 0]
        set pins [lmap sink $sinks { set iterm [lindex $sink 0]; sta::find_pin "[[$iterm getInst] getName]/CLK" }]
        insert_buffer -buffer_cell sg13g2_buf_16 -load_pins $pins \
          -location [list [expr {double([lindex $spot 1]) / $dbu}] [expr {double([lindex $spot 2]) / $dbu}]] \
          -buffer_name eco_clock_leaf_$leaf_buffers -net_name eco_clock_leaf_net_$leaf_buffers
        [[lindex $sinks 0 0] getNet] setSigType CLOCK
        puts "eco: [llength $sinks] new clock pins of [$net getName] behind eco_clock_leaf_$leaf_buffers"
        incr leaf_buffers
        incr leaf_sinks [llength $sinks]
      }
    }
    puts "eco: $leaf_sinks far new clock pins behind $leaf_buffers clock leaf buffers"
  }

  repair_design -slew_margin 10 -cap_margin 10 -verbose
  stamp repair_design
  set design_masters [dict create]
  if {[llength $held_names] > 0} {
    set resized_by_design {}
    foreach name $held_names {
      set inst [$block findInst $name]
      if {$inst ne "NULL"} {
        set master [[$inst getMaster] getName]
        dict set design_masters $name $master
        if {[dict get $masters $name] ne $master} {
          lappend resized_by_design "$name [dict get $masters $name] $master"
        }
      }
    }
    puts "eco: repair_design resized [llength $resized_by_design] cells of the release: $resized_by_design"
  }

  # SLOW NETS
  # repair_design leaves a net alone when its Steiner tree crosses an SRAM, where no buffer can go, and hold repair
  # can leave a delay cell driving an SRAM pin. Such a net's driver gets a buffer of its own beside it (a mux output
  # of the BIST compare drove 3.8 ns edges across the table_mem0 row in R5).
  proc slow_nets {} {
    with_output_to_variable report { report_check_types -max_slew -max_capacitance -violators }
    set nets [dict create]
    foreach line [split $report "\n"] {
      if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name]} {
        continue
      }
      set pin [get_pins -quiet $pin_name]
      if {$pin eq ""} {
        continue
      }
      set net [get_nets -quiet -of_objects $pin]
      if {$net ne ""} {
        set db_net [sta::sta_to_db_net $net]
        dict set nets [$db_net getName] $db_net
      }
    }
    return [dict values $nets]
  }

  # With dry set, the nets that would get a buffer are only counted.
  proc buffer_drivers {nets stem {dry 0}} {
    set count 0
    foreach net $nets {
      set driver ""
      set loads {}
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
        } elseif {[$iterm isInputSignal]} {
          lappend loads [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        }
      }
      # Clock nets are the tree's, and a pad or a buf_16 is already the strongest driver here.
      if {$driver eq "" || [llength $loads] == 0 || [$net getSigType] eq "CLOCK"
          || ![[[$driver getInst] getMaster] isCore]
          || [string match sg13g2_buf_16 [[[$driver getInst] getMaster] getName]]
          || [regexp {^(clk|clock_)} [[$driver getInst] getName]]} {
        continue
      }
      if {$dry} {
        incr count
        continue
      }
      lassign [[$driver getInst] getLocation] x y
      insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $loads \
        -location [list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]] \
        -buffer_name ${stem}_$count -net_name ${stem}_net_$count
      incr count
    }
    return $count
  }

  set ::dbu $dbu
  puts "eco: [buffer_drivers [slow_nets] slow_net_buffer_p$pass] slow nets got a buffer beside their driver"
  stamp "slow nets"

  held repair_timing -setup -setup_margin 0.1 -repair_tns 100 -max_passes 400 -verbose
  stamp "repair_timing setup"
  # Held repair cannot buffer a net that a held cell drives, so a release driver whose net took new loads keeps them
  # all. Repair with buffering moves alone (new buffers, split loads, cloned gates) changes no master and moves no
  # cell, so it runs with every cell free; a second held pass then sizes the buffers that it added. On R16's placed
  # database (placement wires, 5 passes) these moves alone took setup at slow from -0.28 to +0.29 ns with 48 buffers
  # and no existing cell changed.
  if {[llength $held_names] > 0} {
    repair_timing -setup -setup_margin 0.1 -repair_tns 100 -max_passes 400 -sequence "buffer,split,clone" \
      -skip_pin_swap -skip_size_down -skip_buffer_removal -skip_last_gasp -skip_vt_swap -skip_crit_vt_swap -verbose
    stamp "repair_timing setup, buffering"
    set buffered_changed {}
    foreach name $held_names {
      set inst [$block findInst $name]
      if {$inst ne "NULL" && [dict get $design_masters $name] ne [[$inst getMaster] getName]} {
        lappend buffered_changed $name
      }
    }
    if {[llength $buffered_changed] > 0} {
      error "eco.tcl: setup repair by buffering changed the masters of [llength $buffered_changed] held cells:\
        $buffered_changed"
    }
    set pass_added 0
    foreach inst [$block getInsts] {
      if {![dict exists $masters [$inst getName]]} {
        incr pass_added
      }
    }
    puts "eco: $pass_added cells added in this pass so far"
    held repair_timing -setup -setup_margin 0.1 -repair_tns 100 -max_passes 400 -verbose
    stamp "repair_timing setup again"
  }

  # The hold margin covers the wires that the new buffers get from the router.
  repair_timing -hold -hold_margin 0.06 -max_passes 200 -verbose
  stamp "repair_timing hold"

  set hold_net_buffers [buffer_drivers [slow_nets] hold_net_buffer_p$pass]
  puts "eco: $hold_net_buffers nets after hold repair got a buffer beside their driver"
  stamp "slow nets after hold"
  # A buffer behind a hold delay cell speeds that path up again, so hold is repaired once more where any went in.
  if {$hold_net_buffers > 0} {
    repair_timing -hold -hold_margin 0.06 -max_passes 200 -verbose
    stamp "repair_timing hold again"
  }
  if {[llength $held_names] > 0} {
    set changed 0
    foreach name $held_names {
      set inst [$block findInst $name]
      if {$inst ne "NULL" && [dict get $design_masters $name] ne [[$inst getMaster] getName]} {
        incr changed
      }
    }
    if {$changed > 0} {
      error "eco.tcl: setup or hold repair changed $changed held cells of the release"
    }
  }

  # LEGALIZATION
  # Repair places a buffer on its net's Steiner tree, which can put it on an SRAM, farther from a free row than the
  # legalizer searches. Such a cell moves first to the nearest side of the SRAM, 5 um outside it.
  set macro_boxes [lmap inst [$block getInsts] { if {[[$inst getMaster] isBlock]} { $inst getBBox } else continue }]
  set moved_off 0
  foreach inst [$block getInsts] {
    if {[dict exists $masters [$inst getName]] || [[$inst getMaster] isBlock]} {
      continue
    }
    lassign [$inst getLocation] x y
    foreach box $macro_boxes {
      if {$x < [$box xMin] || $x > [$box xMax] || $y < [$box yMin] || $y > [$box yMax]} {
        continue
      }
      set gap [expr {5 * $dbu}]
      set sides [list \
        [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - $gap - [[$inst getMaster] getWidth]}] $y] \
        [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + $gap}] $y] \
        [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - $gap - [[$inst getMaster] getHeight]}]] \
        [list [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + $gap}]]]
      lassign [lindex [lsort -integer -index 0 $sides] 0] distance new_x new_y
      $inst setLocation $new_x $new_y
      incr moved_off
      break
    }
  }
  puts "eco: $moved_off new cells moved off the SRAMs"

  # Decaps fill every gap wider than four sites, so those near a new or resized cell come out to make room, and the
  # untouched cells are locked, so that only the new and resized ones move. Within 10 um, the legalizer took one
  # of those cells 625 um from where repair put it in the ECO's first pass on R16 (run E16), and setup at slow read
  # -2.113 ns on that pass's extraction against +0.102 ns on the repair's estimate; the release's own passes on R16
  # moved a cell 253 um and 367 um. So where a cell moves more than 50 um, the cells go back to where repair put them,
  # the decaps within 30 um and then 80 um come out too, and the legalizer runs again.
  set bucket_size [expr {50 * $dbu}]
  set decaps [dict create]
  set movable [dict create]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set box [$inst getBBox]
    if {[string match sg13g2_decap_* $master]} {
      dict lappend decaps "[expr {[$box xMin] / $bucket_size}],[expr {[$box yMin] / $bucket_size}]" $inst
    } elseif {![dict exists $masters [$inst getName]] || [dict get $masters [$inst getName]] ne $master} {
      dict set movable [$inst getName] [list $inst [$inst getLocation] [$inst getOrient] \
        [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
    }
  }

  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      lappend locked $inst
    }
  }

  set freed 0
  foreach reach {10 30 80} {
    set margin [expr {$reach * $dbu}]
    dict for {name entry} $movable {
      lassign [lindex $entry 3] x1 y1 x2 y2
      set x1 [expr {$x1 - $margin}]
      set y1 [expr {$y1 - $margin}]
      set x2 [expr {$x2 + $margin}]
      set y2 [expr {$y2 + $margin}]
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
    puts "eco: $freed decaps removed within $reach um of [dict size $movable] new or resized cells"

    dict for {name entry} $movable {
      lassign $entry inst location orient
      $inst setOrient $orient
      $inst setLocation {*}$location
      $inst setPlacementStatus PLACED
    }
    foreach inst $locked {
      $inst setPlacementStatus LOCKED
    }
    detailed_placement -max_displacement {1000 400}
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
    set farthest 0.0
    set farthest_name ""
    dict for {name entry} $movable {
      lassign $entry inst location
      lassign $location x0 y0
      lassign [$inst getLocation] x y
      set distance [expr {double(abs($x - $x0) + abs($y - $y0)) / $dbu}]
      if {$distance > $farthest} {
        set farthest $distance
        set farthest_name $name
      }
    }
    puts [format "eco: legalized with decaps freed within %d um, farthest move %.1f um (%s)" $reach $farthest \
      $farthest_name]
    if {$farthest <= 50.0} {
      break
    }
  }

  # CHANGED NETS
  set after [net_signatures $block]
  set rerouted 0
  dict for {name pins} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} {
      continue
    }
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr rerouted
    }
  }
  set added 0
  set resized 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]} {
      incr added
    } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
      incr resized
    }
  }
  puts "eco: $added cells added, $resized resized, $rerouted routed nets lose their wires"
  global_route -end_incremental
  stamp "placement and global route"

  # DETAILED ROUTING
  # The decaps go back into the freed rows before routing, as in the main route.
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
  lappend route_args -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1 -drc_report_iter_step 5
  detailed_route {*}$route_args
  stamp "detailed route"

  # ANTENNAS
  # repair_antennas returns true even when it finds nothing to repair, so the count of check_antennas ends the loop.
  set rounds 0
  while {$rounds < 3 && [check_antennas]} {
    repair_antennas
    detailed_route {*}$route_args
    incr rounds
    stamp "antenna round $rounds"
  }
  check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log

  # FILL
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose
  if {![design_is_routed]} {
    error "eco.tcl: the design has unrouted nets"
  }
  stamp fill

  extract_corners 5_4_eco_after_$pass
  report_corners "after pass $pass"
  report_check_types -max_slew -max_capacitance -violators
  stamp "extraction after pass $pass"
  set misses [buffer_drivers [slow_nets] none 1]
  set worst [expr {min([sta::worst_slack -max -scene slow], [sta::worst_slack -min -scene slow],
    [sta::worst_slack -max -scene fast], [sta::worst_slack -min -scene fast])}]
  puts [format "eco: after pass %d, %d repairable slow nets, worst slack %.3f ns" $pass $misses $worst]
  if {$misses == 0 && $worst >= 0} {
    break
  }
}

write_db $::env(RESULTS_DIR)/5_route.odb
