set out $::env(HANDOFF)
read_db $::env(HANDOFF_ODB)

# NETLISTS
# The timing netlist leaves out the cells without a Liberty model (fillers, decaps, pad fillers and bond pads), so
# that no reader makes black boxes of them. The antenna diodes stay, because the SPEF names their pins and the
# extraction leaves their capacitance to the Liberty. The netlist with supply pins keeps every cell.
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP PAD_SPACER COVER}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $out/lowick_chip.v
write_verilog -include_pwr_gnd $out/lowick_chip_power.v

# ABSTRACT
write_abstract_lef -bloat_occupied_layers $out/lowick_chip.lef

# SUPPLY CONNECTIONS
# The netlist with supply pins is held to these counts when it is read back.
set cells 0
set supplied [dict create VDD 0 VSS 0]
foreach inst [[ord::get_db_block] getInsts] {
  incr cells
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend nets [$net getName]
    }
  }
  foreach supply {VDD VSS} {
    if {$supply in $nets} {
      dict incr supplied $supply
    }
  }
}
set file [open $::env(HANDOFF_COUNTS) w]
puts $file "$cells [dict get $supplied VDD] [dict get $supplied VSS]"
close $file
