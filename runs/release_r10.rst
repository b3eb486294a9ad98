Release 1.1 runs R10 and E1
===========================

R10 rebuilds release 1.0 and E1 applies release 1.1's floor rule to R10's final database. Together they are
what ``make signoff`` does at release 1.1: the release's stages, sign-off and checks, then the ECO, its own
sign-off and the same checks. They were run as two steps in this session. R10 is ``make signoff`` from a clean
checkout of b0a5d43, whose flow scripts, constraints, outline and RTL are the ones at release 1.1, on 8
threads. E1 is ``make eco1`` (``scripts/eco1.sh``) in the main checkout on R10's database, on 4 threads while
other runs shared the machine, followed by the ECO's sign-off and the project's checks.

R10: release 1.0 rebuilt
------------------------

R10 repeats R7. Its verdict and figures are R7's, and the ``record`` check compared 17 figures with
``runs/signoff.csv`` and passed.

::

    SIGNOFF OPEN lowick_chip (not signed off): 28 passed; open: routing; not applicable: lock, frozen, rebuilt, levels, faults

R7 counted 29 passed. The difference is ``lock``, which found no ``../shared/lock`` beside the checkout in
``/var/cache`` and had nothing to compare. ``signoff run --only lock`` in the main checkout passes.
``routing`` is open on its ``top_layer`` item only. It was tried again with signoff 1.6d and still counts the 28
bond pads on TopMetal2 as signal nets (the ``tool:`` row in ``signoff/pending``).

=================  ========  ==========================================================================
Stage              Time (s)  Outcome
=================  ========  ==========================================================================
synthesis          183       99,798 cells with ABC's buffers, 51,028 logic cells
floorplan          17
placement          256
clock tree         249
route              2,856     detailed route 0 violations
ECO                3,176     13 cells added in pass 2; setup +0.227 ns, hold +0.096 ns at slow, +0.076 ns
                             at fast on its own extraction
GDS                742       seal ring, kit fill and own fill
sign-off           1,557     SIGNOFF OPEN, 28 checks passed
own checks         206       all pass but the clock report (3.600 ns insertion, 1.463 ns skew)
=================  ========  ==========================================================================

The databases' MD5 sums, for later comparisons: ``5_3_route_before_eco.odb`` 098ca644bac8c5e268eccfd5bf8fab78,
``5_route.odb`` and ``6_final.odb`` 4e3fd01efa151c0e431fb066777ff7d0, ``lowick_chip.gds``
dd41c173ccfa593ac1a87eab49dbb041. R7's sums were not written down, so the byte-for-byte comparison with R7 rests
on R9's record. R10's figures equal R7's to every printed digit.

Worst paths of each mode at its tightest corner (``scripts/worst_paths.py`` on R10's sign-off output)::

    bist   setup slow_1p08V_125C  +0.227 ns  clk   u_core.u_remap.lookup_odd_reg[0][2] -> u_core.u_remap.slope_reg[15]
    bist   hold  fast_1p32V_m40C  +0.076 ns  clk   u_core.u_remap.table0_mask_reg[1] -> u_core.table_mem0.u_macro
    func   setup slow_1p08V_125C  +0.227 ns  clk   u_core.u_remap.lookup_odd_reg[0][2] -> u_core.u_remap.slope_reg[15]
    func   hold  fast_1p32V_m40C  +0.076 ns  clk   u_core.u_remap.table0_mask_reg[1] -> u_core.table_mem0.u_macro
    shift  setup slow_1p08V_125C  +1.502 ns  path  rst_n -> u_core.u_tdm_rx.lane_shift[138]
    shift  hold  fast_1p32V_m40C  +0.020 ns  clk   u_core.u_ring_if.ring_ready -> u_core.u_cfg_regs.ready_sync.stage1_reg

The shift setup figure is the reset's maximum-delay path (path group ``path``). In the ``clk`` group the
``tdm_dout`` outputs follow at +2.183 ns, and ``scan_en`` to the TDM flops, the figure of R7's record, at
+3.774 ns.

Antenna points on R10's GDS
---------------------------

The stricter antenna deck (``scripts/antenna_strict.sh``, 1,733 s) found R7's 44 markers on 10 gate points.
``scripts/antenna_trace.py`` (``make antenna-trace``) follows each gate through the kit's SRAM layout to its pin
and through the chip's wires to the driver, and adds the areas layer by layer as the deck does. Its ratios equal
the deck's in all 200 values. Each pin has two gates with the same figures.

.. list-table::
   :header-rows: 1

   * - Pin
     - Net
     - Ratio
     - Chip wire counted before the driver joins
     - Kit layout alone
   * - ``ola_mem1`` ``A_BIST_ADDR[5]``
     - ``slow_net_buffer_p1_net_1127045``
     - 251.7
     - 33 um of Metal2 and 149 um of Metal3; the ``buf_8`` driver joins on Metal4
     - 69.3
   * - ``table_mem0`` ``A_BIST_ADDR[7]``
     - ``net23464``
     - 209.8
     - 138 um of Metal4; the driver ``hold23465`` joins on Metal5
     - 61.7
   * - ``fft_buf1`` ``A_DIN[29]``
     - ``net21201``
     - 206.3
     - 47 um of Metal2, then 278 um of Metal4 shared with ``fft_buf0`` ``A_DIN[29]``; the driver joins on Metal5
     - 20.7
   * - ``fft_buf1`` ``A_DIN[25]``
     - ``net21207``
     - 202.9
     - 38 um of Metal2, then 286 um of Metal4 shared with ``fft_buf0``; the driver joins on Metal5
     - 20.7
   * - ``hold23774`` ``A``
     - ``_058482_``
     - 202.6
     - 100 um of Metal3; the ``inv_1`` driver joins on Metal4
     - 3.9

Every point comes from the chip's routing: each kit SRAM layout alone gives no marker, and its own share (the
LEF's ``ANTENNAMAXAREACAR`` agrees) is far under 200. OpenROAD's ``check_antennas`` passes the same nets
(182.5, 148.1 and 198.7 where it reads them), because it leaves out the macro pin's own metal and a cell's own
Metal1. A diode joined below the long run leaves a ratio under 4, so ``eco/antenna_pins.txt`` gives each of
the five pins an ``sg13g2_antennanp`` in E1. Nine more SRAM pins lie between 190 and 200 on R10, and any
reroute near them can push them over.
