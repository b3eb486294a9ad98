set mode $::env(HANDOFF_MODE)
foreach library $::env(HANDOFF_LIBS) {
  read_liberty $library
}
read_db $::env(HANDOFF_ODB)

read_sdc flow/constraints/$mode.sdc
# The netlist holds the routed clock tree, so every view is timed with propagated clocks, as sign-off times it.
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $::env(HANDOFF)/lowick_chip_$mode.sdc
