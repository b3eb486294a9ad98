Fourth routed chip and the ECO's second pass
============================================

R6 is ``scripts/make_signoff.sh`` (``make signoff``) from a clean checkout on 8 threads. Its layout stages ran at
5645f82 and its ECO and later stages at ae6a5cb, which changes only ``flow/eco.tcl`` (slow-net buffers skip clock
nets, hold is repaired again after them). R6b takes R6's routed database before the ECO, copied with its build
folder, and runs the ECO, the GDS, the sign-off run and the project's checks at aad7fcd and 452aa34, whose changes
again touch only ``flow/eco.tcl`` and ``scripts/make_signoff.sh``; synthesis to routing were up to date and did not
run again. The routed picture is ``route_r6.png``.

Stage times of R6
-----------------

=================  ========  =============================================================================
Stage              Time (s)  Outcome
=================  ========  =============================================================================
synthesis          225       99,798 cells with ABC's buffers, 51,028 logic cells
floorplan          22
placement          267
clock tree         235       2,722 far sinks regrouped in 728 groups, 1,359 hold buffers, shift repair
route              2,634     global route setup -1.57 ns before repair, +0.04 after, hold +0.07 ns,
                             0 overflow; detailed route 0 violations
ECO                2,240     see below
GDS                709       seal ring, kit fill and own fill
sign-off           1,282     SIGNOFF FAIL (below)
own checks         168       all pass but the clock report
=================  ========  =============================================================================

Correlation
-----------

The ECO extracts as sign-off does (the kit's OpenRCX rules and cut resistances, capacitance scaled by 1.12 at slow
and 0.88 at fast). On R6's final database its figures equal sign-off's to the picosecond:

=============================  ==================  ==================  ===========================
Figure, ``func``               ECO's extraction    sign-off            global route, after repair
=============================  ==================  ==================  ===========================
setup WNS, slow                +0.169 ns           +0.169 ns           +0.04 ns (before the ECO)
setup TNS, slow                0                   0                   0
hold WNS, slow                 +0.093 ns           +0.093 ns           +0.07 ns
setup WNS, fast                +5.095 ns           +5.095 ns
hold WNS, fast                 +0.051 ns           +0.051 ns
=============================  ==================  ==================  ===========================

On the routed database before the ECO the same extraction read setup -0.401 ns (TNS -2.405 ns) at slow, where
global route had read +0.04 ns: global route still reads setup about 0.44 ns better than the routed wires, and the
ECO is the stage that closes it.

ECO of R6
---------

One pass: the ``test_mode`` pad's 94 loads behind one ``sg13g2_buf_16``; ``repair_design`` (6 buffers, 3 resized,
51 nets); 29 slow nets with a ``sg13g2_buf_8`` beside their driver, among them the BIST compare outputs that cross
the ``table_mem0`` row; setup repair (20 endpoints, one cell resized, to +0.135 ns); 15 hold buffers; 16 more slow
nets buffered after hold repair, after which hold repair found nothing. 67 cells added, 4 resized, 58 nets lost
their wires. Detailed routing went from 934 violations after its first pass to 0 in 701 s, and two antenna rounds
(18 nets, then 1) ended with none.

Sign-off of R6
--------------

SIGNOFF FAIL, 25 checks passed. Setup in ``func`` and ``bist`` and hold at every corner and in every mode are met,
and the pending rows for hold and capacitance had nothing left under them. What failed:

- ``slack``: shift setup -0.105 ns from ``scan_en`` to the falling-edge TDM flops' ``SCE`` pins, 77 endpoints. The
  shift repair gives those flops their own branch at the ``scan_en`` pad, but its hold repair then put twelve
  ``sg13g2_buf_16`` (1.45 ns) behind the pad for the rising-edge flops, ahead of the branch::

       16.246 v scan_en (in)
       17.091 v u_pad_scan_en/p2c (sg13g2_IOPadIn)
       17.278 v hold26013/X (sg13g2_buf_16)        ... eleven more, to 18.538
       19.242 v fanout24903/X (sg13g2_buf_1)      ... four more fanout buffers
       21.479 v scan_en_tdm_tx24611/X (sg13g2_buf_8)
       22.859 v u_core.u_tdm_tx.lane_shift[110]$_DFFE_NN0P_/SCE
       22.754   data required time

- ``electrical``: fanout 32 against 8 at ``clkbuf_0_u_core.ring_clock/X``, at every corner. The tree builder
  put the ring clock's 32 level buffers in one column at the west edge and drove them from the root; slew
  1.145 ns against 0.595 at ``table_mem0`` ``A_DIN[12]`` and ``[28]``, behind a fanout buffer (``sg13g2_buf_1``,
  137 fF, four antenna diodes) that ``repair_design`` made in the ECO and that had no extracted wire while repair ran.
- ``clocks``: 194.4 ps at typical against 150 ps on one of 7,749 clock pins,
  ``u_freq_est.ana_phase_mem_din[29]``, 156 um from its leaf buffer, with two regrouped sink buffers of its net
  within 30 um of it.
- ``routing``: ``top_layer`` counts the 28 signal ports' bond pads on TopMetal2 (a ``tool:`` row).
- ``record``: cell area, power, wire length, excepted endpoints and setup slack moved from R4's figures in
  ``runs/signoff.csv`` by more than 2%, as the ECO and the new tree were meant to make them.

The project's checks on R6: floorplan, four-state reset, scan shift (four chains), keep-out, current density and
pin map pass. The clock report fails on ``clk`` insertion 3.612 ns against 3.0 and register skew 1.925 ns against
1.0; all nine SRAM leads lie in the 0.3 to 0.7 ns window (0.399 to 0.673 ns).

ECO changes for R6b
-------------------

Each fix is at the cause that the report names:

- The TDM ``scan_en`` branch buffer is connected to the pad's output again, ahead of the hold chain. Its flops
  capture on the falling edge, half a period after the tester drives ``scan_en``, so the branch needs no hold
  delay.
- A tree buffer with more than 8 loads gets one ``sg13g2_buf_16`` for each 8, in order along the longer side of
  their spread, so that every branch of that tree gains the same stage.
- A register more than 140 um from its leaf buffer moves under a ``sg13g2_buf_16`` of the same net within 30 um
  of it (55 registers in R6b).
- The ECO runs a second pass on fresh extraction when the first leaves a repairable slow net or a negative slack,
  since nets made in a pass have no extracted wires while it repairs.

Clock tree
----------

The clock report's two misses are the tree's structure. ``clk`` reaches the last registers through the pad
(0.59 ns), a root buffer that the pad's 0.76 ns edge slows to 0.73 ns, about a dozen ``sg13g2_buf_16`` levels of
0.11 to 0.16 ns (many with one or two loads, the repeaters every 200 um), and, behind each clock gate, a second
tree of eight or nine levels. The gated domains therefore arrive about 0.6 ns after the free ones. With
``CTS_BUF_DISTANCE`` = 400 (a trial at the tree stage on R6's placement, not routed), the registers beside the
SRAMs arrived 0.17 to 0.44 ns earlier. The part from the pad to the root is common to every path, and sign-off's
reconvergence credit takes it back, so it costs the datapath nothing, but the insertion target counts it. A designed
trunk (repeaters on the upper layers from the pad, clock gates near the root) is not built yet.

ECO of R6b
----------

Pass 1 took ``scan_en_tdm_tx24611`` onto the pad's output, split the ring clock's root (32 loads onto 4 buffers),
moved 55 far registers under a sink buffer beside them, buffered 29 slow nets, and added 71 cells (4 resized, 133
nets rerouted); detailed routing and two antenna rounds ended with no violation. Its extraction read setup +0.170 ns
and hold +0.095 ns at slow, hold +0.052 ns at fast, and 2 repairable slow nets, so pass 2 ran: 1 slow net buffered,
13 cells added, 9 nets rerouted, and its extraction read setup +0.227 ns and hold +0.096 ns at slow, setup
+5.096 ns and hold +0.076 ns at fast, with no repairable slow net left. The ECO took 3,068 s in all. The shift
mode is not loaded in the ECO, so its ``scan_en`` figure comes only from sign-off.

Sign-off of R6b
---------------

R6b's GDS took 722 s and its full sign-off run 1,452 s (``SIGNOFF_RECORD=1``, so ``runs/signoff.csv`` now holds
R6b's figures). Every closure item of R6 passed on sign-off's own extraction:

.. list-table::
   :header-rows: 1

   * - Item
     - R6
     - R6b
   * - setup, ``func`` and ``bist`` at slow
     - +0.169 ns
     - +0.227 ns
   * - setup, ``shift`` at slow (``scan_en`` to the TDM flops)
     - -0.105 ns, 77 endpoints
     - +3.774 ns
   * - hold at slow, typical, fast in ``func``
     - +0.093, +0.074, +0.051 ns
     - +0.096, +0.093, +0.076 ns
   * - fanout (``clkbuf_0_u_core.ring_clock``)
     - 32 against 8
     - 8 at most anywhere
   * - data slew (``table_mem0`` ``A_DIN[12]``, ``[28]``)
     - 1.145 ns against 0.595 ns
     - 0 pins over
   * - clock slew at typical
     - 194.4 ps on 1 pin
     - 95.9 ps worst
   * - clock report, ``clk`` insertion and skew
     - 3.612 and 1.925 ns
     - 3.600 and 1.914 ns

The worst hold of any mode is ``shift`` at fast, +0.020 ns from ``u_ring_if.ring_ready`` into ``u_cfg_regs``'s synchronizer,
a path that the ECO does not load because it times ``func`` only. The verdict read SIGNOFF FAIL because the clone
that ran it still had R6's pending rows, and sign-off fails a row under which nothing fails (setup, hold, slew and
capacitance). Apart from those rows, the only item not passed was the routing check's ``top_layer``, which stays a
``tool:`` row. The clock report still misses its insertion and skew targets.
