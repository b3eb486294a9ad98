Release 1.1 runs R10 and E1
===========================

R10 rebuilds release 1.0 and E1 applies release 1.1's floor rule to R10's final database. Together they are
meant to be what ``make signoff`` does at release 1.1: the release's stages, sign-off and checks, then the ECO,
its own sign-off and the same checks. They were run as two steps. R10 is ``make signoff`` from a clean checkout
of b0a5d43, whose flow scripts, constraints, outline and RTL are the ones at release 1.1, on 8 threads. E1 is
``make eco1`` (``scripts/eco1.sh``) in the main checkout on R10's database, on 4 threads up to placement and on
12 threads for the later routing attempts. E1 did not get past routing, so the ECO's sign-off and the project's
checks on its layout were not run.

R10: release 1.0 rebuilt
------------------------

R10 repeats R7. Its verdict and figures are R7's, and the ``record`` check compared 17 figures with
``runs/signoff.csv`` and passed.

::

    SIGNOFF OPEN lowick_chip (not signed off): 28 passed; open: routing; not applicable: lock, frozen, rebuilt, levels, faults

R7 counted 29 passed. The difference is ``lock``, which found no locked files beside the checkout in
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

E1: the floor rule on R10's final database
------------------------------------------

Synthesis of the patched copy gives 51,324 logic cells and 7,753 registers against the release's 51,028 and
7,747 (``signoff run --only size`` on the ECO configuration). ABC maps the whole flat design again, so most of
the 296 extra cells are the same logic in other gates; the patch copies only what changed.

=================  ========  ==========================================================================
Step               Time (s)  Outcome
=================  ========  ==========================================================================
synthesis          163       patched copy, the release's settings
patch              350       19 changed registers, 6 new ones; 132 cells added, 32 removed, 0 resized;
                             240 nets with changed pins
place              6, 17     first try failed (``first_add_reg`` found no room); the second frees more
                             decaps and places every new cell, average move 5.6 um, largest 125 um
route              see below not finished: 14 Metal5 shorts on two nets
repair, finish     not run
=================  ========  ==========================================================================

Patch. ``flow/eco1_patch.py`` compares the patched netlist with the release's, register by register. 5,040
register inputs came out of ABC as different gates; 1,698 were proved equal for every input assignment and
3,342 on 65,536 random ones, so they are not patched (sign-off's ``equiv`` is the proof of record). The registers
whose logic changed are the CORDIC entry registers ``entry_z_reg[0..15]`` and ``entry_negate_reg`` and
``est_mag_reg`` bits 0 and 1 (the other 14 bits are provably unchanged by a threshold of 3). The new registers
are ``est_sign``, ``bin0_sign_reg``, ``pass_sign_reg``, ``bin0_owned_reg``, ``first_add_reg`` and
``first_pending_reg``, plain ``sg13g2_dfrbpq_1`` cells on the clock leaf nets of neighbouring registers of the
same unit, and off the scan chains. Each new cone was proved equal to the patched netlist by Yosys's SAT
prover. The 118 new gates include 71 for the bin 0 owner's comparator. The five antenna diodes of
``eco/antenna_pins.txt`` go in at this step. The first version of the RTL patch, whose owner flag read the
accumulator's read multiplexer, needed 467 copied gates, and the patch was changed to compare bin 0's own sum
before any layout was built.

Placement. ``runs/eco1_placed.png`` shows four of the changed regions with the new cells in red. The new cells
sit in gaps beside their logic in the channels of ``freq_est``, the remap and the CORDIC, with one exception:
the owner comparator lies east of ``table_mem0`` while the bin 0 sum registers that feed it lie north of that
macro row, 150 to 200 um away.

Route. ``flow/eco1_route.tcl`` reroutes the 240 changed nets inside an incremental global route. Four attempts
on 12 threads (the first on 4) all ended on the same two nets, ``even_sum_reg[629]`` and ``[630]`` (bits 9 and 10
of bin 0's sum):

- plain, 64 iterations and two reroutes of the nets on violations: 14 shorts, each a wrong-way Metal5 segment
  across a VDD or VSS strap of the macro grid over ``table_mem0``;
- with the Metal5 capacity over that region taken out of the global route: the same shorts;
- with a Metal5 blockage over every SRAM while routing: 78 shorts against the blockage and the straps, so the
  router keeps the nets' path over the macro whatever it finds there;
- with a buffer for each net meant for the macro's north-east corner, which legalization placed 40 um lower,
  beside the macro at (1171.7, 1958.0) um: 10 violations at the 15th iteration, now on the register-to-buffer
  nets and on Metal4 against the straps at x 1070 to 1077 um; stopped at the 19th iteration.

A fifth trial outside the stage moved the owner comparator's 72 cells north of the row beside the sum
registers, with 344 decaps there removed to make room. The two sum nets then routed, but 37 violations at the
35th iteration moved to the comparator's other inputs (``even_addend_reg[5]`` and an internal net), which now
had to cross the row from the other side. The comparator reads registers on both sides of ``table_mem0``, so
some of its nets must pass the row, and in this incremental route they are taken across the macro rather than
around it. Finding why the global route sends them over the macro (with Metal2 to Metal4 blocked there) is the
next step; the full route of the release never had to do this for a new net.

Each attempt took 13 to 15 minutes on 12 threads (33 minutes on 4). The scripted stage keeps the first form; the
second, third and fourth were edits of ``flow/eco1_route.tcl`` that did not help and were taken out again.

Correction, from the next record (``release_r11.rst``): the cause was not the comparator's place. The
incremental global route of this stage changed no guide when the database had been read from disk, so the
detailed router joined the new pins by straight patches of its own, across the macro. A plain global route
after the wires are removed routes only the changed nets, round the SRAMs, and E2 and E3 route clean with the
comparator where it is. The paragraph below is kept as it was written.

Over an SRAM only Metal5 is open, between the straps, and the straps leave no vertical way across. The cause is
the comparator's place, south-east of the registers across a macro row. The fix that remains is to place the
owner comparator north of the row beside the sum registers (or to hold a detour buffer at the corner with its
own placement blockage), and then to run the repair, finish, sign-off and checks of E1. Until then release
1.1 has no layout: no ECO sign-off, no ``make handoff`` from its database, and the pin map, power and
integration notes keep R7's figures, which R10 reproduces.
