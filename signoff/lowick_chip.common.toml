# MODES
[[mode]]
name = "func"
sdc = ["flow/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/shift.sdc"]

[[mode]]
name = "bist"
sdc = ["flow/constraints/bist.sdc"]

# CORNERS
# The pad cells' own Liberty at each core supply, with the I/O supply at its matching corner.
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# SRAMS
# The kit characterizes its SRAMs fast at -55 C only, which stands in for the fast corner.
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib" }

# PORT BUDGETS
# In shift the tester drives the other pins and strobes most outputs 16 ns into the 40 ns period, as it does the scan ports.
[[timing.port]]
name = ["tdm_bclk", "tdm_din*", "tdm_fsync", "ring_clk", "ring_din", "ring_frame"]
modes = ["shift"]
input_ns = [0.0, 16.0]

[[timing.port]]
name = ["ring_dout", "irq", "bist_pass"]
modes = ["shift"]
output_ns = [0.0, 16.0]

# tdm_tx launches on the falling edge in test mode too, so the tester strobes tdm_dout 32 ns into the period.
[[timing.port]]
name = "tdm_dout*"
modes = ["shift"]
output_ns = [0.0, 8.0]

# Outside shift the scan ports carry nothing and have a zero budget.
[[timing.port]]
name = "scan_in*"
modes = ["func", "bist"]
input_ns = [0.0, 0.0]

[[timing.port]]
name = "scan_out*"
modes = ["func", "bist"]
output_ns = [0.0, 0.0]

# OUTPUT PADS
[[timing.macro_pin]]
name = ["u_pad_tdm_dout0/pad", "u_pad_tdm_dout1/pad", "u_pad_tdm_dout2/pad", "u_pad_tdm_dout3/pad", "u_pad_scan_out0/pad", "u_pad_scan_out1/pad", "u_pad_scan_out2/pad", "u_pad_scan_out3/pad", "u_pad_irq/pad", "u_pad_bist_pass/pad", "u_pad_ring_dout/pad"]
reason = "The 10 pF board load is above the max_capacitance of sg13g2_IOPadOut16mA (2.1 pF slow, 4.2 pF typical, 6.5 pF fast) but inside its delay and slew tables, which reach 15 pF. At the slow corner the pad gives 4.4 ns and a 3.8 ns edge into 10 pF."

[power]
mode = "func"
corner = "typ_1p20V_25C"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Scan flops, four chains and their lockup latches are inserted by the flow after synthesis. The RTL ties scan_out low and leaves scan_in and scan_en unread."

[[allow]]
what = "latch"
names = ["scan_lockup_0", "scan_lockup_1"]
reason = "Lockup latches (sg13g2_dllrq_1, reset tied high) where chains 0 and 1 pass from the TDM and ring trees to the core tree."

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_cfg_regs.irq_level", "u_core.u_cfg_regs.rsp_toggle", "u_core.u_hop_sched.core_ready", "u_core.u_hop_sched.out_toggle", "u_core.u_mbist.bist_pass", "u_core.u_ring_if.cmd_toggle", "u_core.u_ring_if.control", "u_core.u_ring_if.ring_ready", "u_core.u_tdm_rx.frame_toggle", "u_core.u_tdm_rx.sync_error_toggle", "u_core.u_tdm_rx.tdm_ready", "u_core.u_tdm_tx.copy_toggle"]
reason = "Toggles, ready levels and static control bits, each taken by a two-flop synchronizer in the receiving domain."

[[crossing]]
scheme = "qualified"
from = ["u_core.u_hop_sched.out_samples"]
to = ["u_core.u_tdm_tx.lane_shift", "u_core.u_tdm_tx.tdm_dout"]
reason = "Output samples are held by the core until tdm_tx has seen the synchronized out_toggle."

[[crossing]]
scheme = "qualified"
from = ["u_core.u_cfg_regs.rsp_data", "u_core.u_cfg_regs.rsp_status[1]"]
to = ["u_core.u_ring_if.answer", "u_core.u_ring_if.stage"]
reason = "The response is held by the core until ring_if has seen the synchronized rsp_toggle."

# In bist the scheduler is idle, so hist_wr_start never rises and the history writer's enable stays low. Case
# analysis on the BIST select cuts the frame event from that enable, which then no longer traces to the synchronizer.
[[crossing]]
scheme = "other"
from = ["u_core.u_tdm_rx.samples"]
to = ["u_core.u_hist_ctrl.reg_sample"]
modes = ["bist"]
reason = "The history writer takes no sample while BIST runs, because the idle scheduler never starts a history write."

[[crossing]]
scheme = "qualified"
from = ["u_core.u_tdm_rx.samples"]
to = ["u_core.u_hist_ctrl.reg_sample"]
reason = "A received frame is held in the sample register until the core has seen the synchronized frame_toggle."

[[crossing]]
scheme = "qualified"
from = ["u_core.u_ring_if.cmd_op", "u_core.u_ring_if.cmd_data", "u_core.u_ring_if.cmd_addr"]
to = ["u_core.u_cfg_regs.op", "u_core.u_cfg_regs.data", "u_core.u_cfg_regs.address"]
reason = "A ring command is held by ring_if until the core has seen the synchronized cmd_toggle."

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "bist"]
reason = "rst_n asserts asynchronously and is released through a reset synchronizer in each domain."

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "In test mode rst_n drives every reset pin directly, with the synchronizers bypassed, and the tester holds it high through shift and capture."

# DECKS
# The kit's extra rules take over an hour on this die and are left out at a release of this size as well.
[decks]
extra_rules = false
