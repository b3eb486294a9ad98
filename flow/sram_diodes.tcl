# SRAM DIODES
# An SRAM's input gate carries the macro's own wire, up to 41% of the antenna limit, and a net that an SRAM output
# drives joins its driver only through the macro's metal. The router's antenna check sees neither in full, so the
# GDS can break the cumulative ratio where its repair saw none. Every SRAM input pin therefore gets a diode beside it,
# and so does every gate input that an SRAM output drives, before global routing, so that the router joins each diode
# to its gate through the lowest metal. Detailed placement then moves each diode to the nearest free site, outside
# the macro's halo.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
if {$diode_master eq "NULL" || $diode_master eq ""} {
  error "sram_diodes.tcl: no sg13g2_antennanp in the libraries"
}

proc is_diode {inst} {
  return [string match sg13g2_antenna* [[$inst getMaster] getName]]
}

proc add_diode {iterm} {
  set net [$iterm getNet]
  set name "sram_diode_$::sram_diodes"
  set diode [odb::dbInst_create $::block_for_diodes $::diode_master_for_diodes $name]
  [$diode findITerm A] connect $net
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    error "sram_diodes.tcl: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no pin shape"
  }
  $diode setLocation [expr {$x - [$::diode_master_for_diodes getWidth] / 2}] $y
  $diode setPlacementStatus PLACED
  incr ::sram_diodes
}

set ::block_for_diodes $block
set ::diode_master_for_diodes $diode_master
set ::sram_diodes 0
set sram_inputs 0
set driven_gates 0
set srams 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  incr srams
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isInputSignal]} {
      add_diode $iterm
      incr sram_inputs
    } elseif {[$iterm isOutputSignal]} {
      foreach sink [$net getITerms] {
        if {[$sink isInputSignal] && ![[[$sink getInst] getMaster] isBlock] && ![is_diode [$sink getInst]]} {
          add_diode $sink
          incr driven_gates
        }
      }
    }
  }
}
if {$srams != 9} {
  error "sram_diodes.tcl: $srams SRAMs in the block, not 9"
}
puts "sram_diodes: $::sram_diodes diodes, $sram_inputs beside the inputs of $srams SRAMs and $driven_gates beside the\
  gate inputs that SRAM outputs drive"
detailed_placement
check_placement -verbose
