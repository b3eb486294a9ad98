# FLOORPLAN TARGETS
set plan_utilization 0.53
set plan_keepout 250.0                   ;# north-east core corner, empty on every layer
set plan_slot_width 784.48               ;# the 512x64 and 256x64 strips
set plan_macro_halo 6.0

# MACRO ROWS
# From the south edge: west slot and east slot, each a wrapper instance and its orientation. N faces the pins down,
# FS up, so that every SRAM faces the channel where its logic lies. The FFT engine's three memories (the history and
# both working buffers) all face channel 2, and both overlap-add memories face channel 1, so that no unit's logic
# has to reach its memories across a macro row.
set plan_rows {
  {ola_mem1 FS ola_mem0 FS}
  {fft_buf0 FS hist_mem FS}
  {fft_buf1 N ana_phase_mem FS}
  {table_mem0 N syn_phase_mem N}
  {table_mem1 N}
}

# Channels above rows 1 to 4 share the height left by the rows in these proportions.
set plan_channel_weights {210 290 310 80}

# ROUTING
set plan_signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
