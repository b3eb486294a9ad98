set corner $::env(HANDOFF_CORNER)
foreach library $::env(HANDOFF_LIBS) {
  read_liberty $library
}
read_db $::env(HANDOFF_ODB)
read_sdc $::env(HANDOFF_MODEL_SDC)
read_spef $::env(HANDOFF)/lowick_chip_$corner.spef

write_timing_model -library_name lowick_chip_$corner -cell_name lowick_chip $::env(HANDOFF)/lowick_chip_$corner.lib
