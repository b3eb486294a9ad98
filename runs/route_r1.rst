First routed chip
=================

R1 took the RTL of 28f9487 from synthesis through scan, the clock tree, routing and GDS in ``build/pd``, and ran
the full sign-off once on it. The stages were ``make place``, ``make cts`` (with ``flow/shift_repair.tcl``), the
flow's ``do-route`` and ``do-finish``, then the seal ring and fill of ``make gds``. The routed chip is in
``route_r1.png``.

Scan
----

Every flop (7,731, all ``sg13g2_dfrbpq_1`` after synthesis) is swapped for ``sg13g2_sdfrbpq_1`` before the grid is
built, and the chains are stitched after global placement in a snake over 30 um bands. The TDM domain heads chain 0,
its 270 falling-edge flops first, and the ring domain heads chain 1. Each hands over to the core flops through a
lockup latch clocked by its own tree.

=====  =====  ===========================================  ========================
Chain  Flops  Head                                         Lockup
=====  =====  ===========================================  ========================
0      1,933  ``u_tdm_tx.settle_count[1]`` (falling edge)  ``scan_lockup_0`` (TDM)
1      1,933  ``u_ring_if.cmd_toggle``                     ``scan_lockup_1`` (ring)
2      1,933  ``u_accumulator.odd_sum_reg[122]``           none
3      1,932  ``u_accumulator.even_fraction_reg[0][38]``   none
=====  =====  ===========================================  ========================

The floorplan check now follows each chain from its ``scan_in`` pad to its ``scan_out`` pad and passes (10 of 10).

Clock tree and repair
---------------------

The tree builder put the SRAMs on a shallow tree of their own, 1.0 to 1.6 ns ahead of their registers at the slow
corner. ``flow/post_cts.tcl`` adds ``sg13g2_buf_2`` stages in front of each SRAM's clock pins until it leads by
about 0.5 ns (78 buffers, ``lowick_sram_clocks.rpt``)::

    u_core.hist_mem.u_macro      119 registers at 3.347 ns, SRAM from 1.904 to 2.795 ns (lead 0.552 ns), 9 buffers
    u_core.table_mem0.u_macro    110 registers at 4.112 ns, SRAM from 2.687 to 3.603 ns (lead 0.509 ns), 9 buffers

The repair after the tree (flow constraints, ``scan_en`` free) ended at setup WNS +0.021 ns and inserted 1,066 hold
buffers at a margin of 0.1 ns, most of them on shift paths and SRAM inputs.

Two faults were found on the way:

- The first global route warned ``GRT-0281 Net core_scan_en has a large fanout of 7732 terminals``. Every func stage
  holds ``scan_en`` by case analysis, so ``repair_design`` never buffered it. ``flow/shift_repair.tcl`` now runs
  ``repair_design`` under the shift constraints (1,363 buffers) before the shift hold repair.
- In shift the TDM and ring trees hang on ``clk`` behind their clock muxes, and paths between them and the core tree
  missed hold by up to 1.12 ns (95 endpoints, ``u_tdm_soft_sync.stage1_reg/D`` worst). The same script repairs them
  (115 buffers, then +0.10 ns).

Routing
-------

Global routing first stopped at pin access: ``[ERROR DRT-0302] Unsupported multiple pins on bterm bist_pass``.
``place_io_terminals`` gives every signal port two abutting TopMetal2 pins, on the pad and on its bond pad.
``flow/pre_grt.tcl`` joins them into one pin.

Global routing then had no overflow, with Metal2 at 30.1%, Metal3 at 28.7%, Metal4 at 11.0% and Metal5 at 9.0% of
their resources (adjustments 0.65, 0.5 and 0.15). ``flow/post_grt.tcl`` repaired 59 antenna nets with 77 jumpers
and 181 diodes. Detailed routing fell from 17,926 violations after the first pass to 0 after the seventh, and the
post-route antenna round added 17 diodes and routed clean again.

GDS
---

The merged GDS took the kit's seal ring (``sealring.py``, 2,658 um square) and its metal fill (``filler.py -rd
no_activ``). ``flow/fill.py`` then placed 18,111 Activ and GatPoly tiles between the core and the pads and cleared
12,065 fill shapes and cells from the north-east keep-out.

The density deck then read Activ at 33.88% (at least 35%) and GatPoly at 13.78% (at least 15%). Every metal met
its global density, Metal2 at 35.01% just so, but Metal2 to Metal5 stayed under 25% in 11, 8, 6 and 4 of the 800 um
windows over the core, where the kit's metal fill finds little room between the wires. Fill may not cover a cell, and the core's filler cells hold no Activ. ``flow/fill.py`` has
since been given larger tiles (Activ 3.5 x 4.1 um, GatPoly 4.3 x 4.1 um) and also fills the few parts of the core
without rows. By area that gives about 34.7% and 14.5% on R1's layout (18,429 tiles), still short, so the rows need
decap cells.

Figures
-------

=====================================  ==============================================
Figure                                 R1
=====================================  ==============================================
Scan flops, chains                     7,731 on 4 chains of 1,932 to 1,933, 2 lockups
Setup WNS, slow, after placement       +0.021 ns (ideal clocks)
Setup WNS, slow, after the tree        +0.021 ns, TNS 0 (placement parasitics)
Hold after the tree                    met at 0.1 ns margin, 1,066 buffers (func), 115 (shift)
SRAM clock lead                        0.509 to 0.599 ns, 78 buffers
Global route overflow                  0
Detailed route violations              0 (7 passes)
Antenna violations                     0 (198 diodes)
Utilization, final                     62.0% (cells 1.094 mm2, SRAMs 1.129 mm2)
Setup WNS and TNS, slow, sign-off      -3.433 ns, -349.2 ns over 354 endpoints
Hold WNS, sign-off                     -0.224 ns slow, -0.086 ns fast, 38 endpoints
=====================================  ==============================================

Run times on 8 threads: synthesis 3 min 48 s, placement 4 min 40 s, the tree 13 min 26 s (8 min of it in the SRAM
clock loop, which times both corners after each buffer), the shift repair 55 s, global route 3 min 52 s, detailed
route 18 min 26 s, report and GDS 6 min, seal ring and fill 4 min.

Sign-off
--------

The full run (``signoff run signoff/lowick_chip.toml -D work=build/pd``) passed lock, design, size, structure,
bench, equiv, antenna, placement, coverage, crossings, parasitics, corners, grid, constrained, exceptions,
gatesim, macros, power, ir (0.30% on VDD, 0.24% on VSS) and lvs (26 of 26). The DRC step was still running the
kit's extra rules when this record was written, so the run has no verdict line. The kit's front-end, back-end and well rules found nothing but the Pad.fR markers
of the bond pads, which sign-off notes and does not count. What failed is listed in ``signoff/pending``. The
causes:

- The worst setup paths run in the FFT multiplier, whose cells were placed on both sides of the ``fft_buf0`` row.
  The nets between them route around the macro, so a 162 um net carries 136 fF and a ``sg13g2_nand2_1`` takes
  1.68 ns. Placement parasitics saw none of that, and the flow skipped repair at global route
  (``SKIP_INCREMENTAL_REPAIR``), so nothing saw it before sign-off. The same missing repair leaves 269 slew and 9
  capacitance misses, and the reset trees' ``sg13g2_buf_1`` stages with 1.9 ns slews.
- The hold misses sit on ``fft_buf1``'s B port (DIN and ADDR), which needs about 1 ns of hold at slow. Routed
  wires there differ from the placed estimate that hold repair used.
- In shift, ``rst_n`` reaches every reset tree directly against the 8 ns bound, and ``scan_en`` reaches the
  falling-edge TDM flops 4 ns after its 16 ns budget. ``tdm_dout`` launches on the falling edge in test mode as
  well, so 4 ns remain for the pad against a 16 ns strobe. The last is not met by any layout.
- Port budgets are set at the registers' mean clock arrival. At pads sign-off reads them at the pin edge, which is
  3.36 ns earlier after the tree, so every port entry in the ``sdc`` check fails.
- The ``rtl`` check finds 30 of 7,837 registers whose next state differs from the RTL
  (``u_accumulator.even_fraction_reg[1][*]``), with 18 RTL and 20 netlist registers unpaired. ``equiv`` passes
  against the synthesized netlist, so the difference lies between the RTL and synthesis.

Repair at global route (R2, not routed)
---------------------------------------

R2 took R1's database after the tree into ``build/pd2``. ``flow/shift_repair.tcl`` now also repairs setup under
the shift constraints, and global route ran with ``SKIP_INCREMENTAL_REPAIR = 0`` on 4 threads. R2 stopped at
global route for want of time, so its figures are the router's estimates, not sign-off's.

=================================  ====================  ====================================
Figure                             Before repair         After repair
=================================  ====================  ====================================
Shift setup, placement parasitics  3,241 endpoints miss  2,330 miss, -2.576 ns at tdm_dout[3]
Func setup WNS, global route       -2.211 ns             -1.258 ns
Func setup TNS, global route       -94.4 ns, 1,153 ends  -29.9 ns, 40 ends
Func hold WNS, global route        -0.540 ns, 351 ends   -0.107 ns after 50 passes (stopped)
=================================  ====================  ====================================

The setup repair at global route stalled on ``u_ola.gen_engine[1].carry[28]``, and the hold misses lay on the SRAM
inputs again (``fft_buf1`` ``A_BIST_ADDR[3]`` worst). The hold repair was stopped after 50 passes, 25 minutes into
the stage, to leave the machine to sign-off. Repair after routing alone will not close this chip.

Next
----

- Keep each unit's logic on one side of its SRAM row (regions for the FFT multiplier and the overlap-add engines),
  so that no net has to pass a macro, and repair at global route.
- Add decap cells to the rows before detailed routing, for the Activ and GatPoly densities.
- Decide whether ``tdm_dout`` has a strobe of its own in shift, and whether port budgets are written at the pin
  edge.
- Speed up the SRAM clock loop in ``flow/post_cts.tcl`` (one buffer, then the remaining count at once).

Not checked: the kit's stricter antenna deck on the GDS, a scan flush simulation through the four chains, and the
chain order against a test pattern generator.
