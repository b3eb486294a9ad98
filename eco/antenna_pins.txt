# slow_net_buffer_p1_net_1127045: 33 um of Metal2 and 149 um of Metal3 before the buf_8 driver joins on Metal4; 251.7 against 200, the macro's own 69.3
u_core.ola_mem1.u_macro A_BIST_ADDR[5]
# net23464: 138 um of Metal4 before the driver hold23465 joins on Metal5; 209.8 against 200, the macro's own 61.7
u_core.table_mem0.u_macro A_BIST_ADDR[7]
# net21201: 47 um of Metal2 into the pin, then 278 um of Metal4 shared with fft_buf0 A_DIN[29] before the driver joins on Metal5; 206.3, the macro's own 20.7
u_core.fft_buf1.u_macro A_DIN[29]
# net21207: 38 um of Metal2 into the pin, then 286 um of Metal4 shared with fft_buf0 A_DIN[25] before the driver joins on Metal5; 202.9, the macro's own 20.7
u_core.fft_buf1.u_macro A_DIN[25]
# _058482_: 100 um of Metal3 before the inv_1 driver joins on Metal4; 202.6, the cell's own Metal1 3.9
hold23774 A
# Release 1.2's route step (E7) left these six nets over the cumulative ratio, so they take their diodes in the patch.
# net20759: Metal3 328.3 against 200
place20759 A
# eco1_net_488: Metal4 275.7
u_core.u_remap.u_accumulator.bin0_owned_reg$_DFFE_PN0P_ D
# u_core.est_valid: Metal3 220.2
place20837 A
# u_core.rot_tag[1]: Metal4 237.3
_141308_ B
# u_core.rot_tag[3]: Metal3 326.7
_141286_ B
# u_core.rot_tag[5]: Metal3 267.9
eco1_2 B
