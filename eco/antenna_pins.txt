# The release has a diode beside every SRAM input and every gate that an SRAM output drives (flow/sram_diodes.tcl).
# The strict deck's one gate left on R16's GDS, a hold delay cell (make antenna-trace):
# u_core.stream_frame[0]: 107.8 um of Metal2 before the driver joins on Metal3; cumulative ratio 201.9 against 200
hold23895 A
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
