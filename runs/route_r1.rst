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

=====  ======  ==========================================  =========================
Chain  Flops   Head                                        Lockup
=====  ======  ==========================================  =========================
0      1,933   ``u_tdm_tx.settle_count[1]`` (falling edge)  ``scan_lockup_0`` (TDM)
1      1,933   ``u_ring_if.cmd_toggle``                     ``scan_lockup_1`` (ring)
2      1,933   ``u_accumulator.odd_sum_reg[122]``           none
3      1,932   ``u_accumulator.even_fraction_reg[0][38]``   none
=====  ======  ==========================================  =========================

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
