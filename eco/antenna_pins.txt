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
# The five nets below are the floor rule's own long nets. Routed without diodes, the route step's antenna check
# marked them (E3, cumulative ratios on Metal3 or Metal4 against 200), and the repair step's antenna round then put a
# diode on each and routed them again with their neighbours (26 nets in that round in E2). Their diodes now come
# with the patch.
# net20759: 338.2 on Metal3 in E3
place20759 A
# eco1_net_5: 217.9 on Metal3 in E3
eco1_4 B
# u_core.rot_tag[1]: 240.1 on Metal3 in E3
_141308_ B
# u_core.rot_tag[2]: 261.2 on Metal4 in E3
_141299_ B
# u_core.rot_tag[3]: 457.5 on Metal3 in E3
_141286_ B
