Release 1.1 runs E2, E3 and R11
===============================

E2 and E3 are release 1.1's ECO (``make eco1``, ``scripts/eco1.sh``) on R10's final database
(``6_final.odb``, MD5 4e3fd01efa151c0e431fb066777ff7d0), each in a work folder of its own in the main checkout,
from the patch step on, with the patched copy's synthesis of E1 (163 s), on 8 threads. E2 ran the scripts of
commit 1ab6dbd and E3 those of 5d77bb0, which differ from 1ab6dbd only in the scan enable choice of
``flow/eco1_patch.py``. E3's sign-off ran with ``--record``, so its figures are the ECO's row in
``runs/signoff.csv``. R11 is ``make signoff`` from a clean checkout: see its own section below for what it reached.

The cause of E1's routing failure
---------------------------------

E1 (``release_r10.rst``) ended on 14 Metal5 shorts over ``table_mem0`` in every attempt. Two short probes on E1's
placed database found the cause:

- With ``global_route -start_incremental``, the wires removed and ``-end_incremental``, the global router printed
  nothing and took 6 s, and the guides of ``even_sum_reg[629]`` were still the release's, around the register
  only (x 1044 to 1066 um). The pins that the patch added at 1171 to 1245 um had no guide, so the detailed
  router joined them by straight patches of its own, across the macro and its Metal5 straps.
- With a plain ``global_route`` after the wires are removed, the router reported ``Routed nets: 240`` in 15 s: on
  a routed database it routes only the nets without a wire. The same net's guide runs east on Metal3 above the
  macro row (y 2038 to 2045 um) and down Metal2 at x 1166 to 1174 um, just east of the macro's edge at 1165.6.

``flow/eco1_route.tcl`` now uses the plain global route (commit 8bf7ed0). On E1's own patch it routed with 0
violations after the fourth pass in 845 s, with the comparator where E1 had placed it. That run was stopped after
routing, because the new flops were then put on the scan chains, which changes the patch.

Two further changes came before E2: the six new flops are scan flops, each put in chain 2 behind the register
whose clock leaf it shares, with the chain order file written again (``flow/eco1_patch.py``); and the hand-off
script reads its corners through the configuration's included files, which it had stopped finding.

E2 and E3
---------

=================  =============  =====================================================================
Step               E2 / E3 (s)    Outcome (E3)
=================  =============  =====================================================================
synthesis          163 (E1)       patched copy, 51,324 logic cells, 7,753 registers
patch              408 / 352      132 cells added (6 ``sg13g2_sdfrbpq_1``, 5 antenna diodes, 3 tie cells,
                                  118 gates), 32 removed, 0 resized; 250 nets with changed pins
place              14 / 13        34,343 fillers and 1,136 decaps out; new cells 5.9 um from their start
                                  on average, 125.2 um at most (``bin0_owned_reg``)
route              795 / 789      250 nets routed, 123 of them had a wire; 840, 323, 351, 12 and 0
                                  violations in the five passes
repair             1,595 / 1,446  on extracted wires: 8 cells added, 0 resized; 4 antenna nets, 5 diodes;
                                  setup +0.231 ns slow, hold +0.075 ns fast
finish             715 / 692      reports, GDS, seal ring, kit fill and own fill
check              21 / 18        floorplan check 10 of 10: 7,753 scan flops on chains of 1,937, 1,937,
                                  1,943 and 1,936
=================  =============  =====================================================================

E2's sign-off: SIGNOFF FAIL, 27 passed; failed ``electrical``, ``goals`` and ``record``; open ``routing``.

- ``electrical``: in ``shift``, six scan enable buffers drove 9 pins against the kit's 8, because each new flop
  took its neighbour's scan enable net, which was full. E3's patch takes the nearest leaf net with room (5 to 7
  pins after the new flop).
- ``goals``: 433 nets rerouted against the plan's 400. Comparing E2's databases net by net: 251 nets with changed
  pins, 32 removed with their gates, 127 other nets that the detailed router moved while clearing the new wires,
  and 26 more in the repair's antenna round. The goal stays as planned, and the miss is a pending row.
- ``record``: the ECO had no row in ``runs/signoff.csv`` yet.

E3's sign-off (1,858 s, with ``--record``)::

    SIGNOFF OPEN lowick_chip-eco1 (not signed off): 28 passed; open: routing, goals; not applicable: rebuilt, levels, faults, record

- ``routing`` is open on its ``top_layer`` item only, the release's ``tool:`` row (28 bond pads counted as nets
  above Metal5).
- ``goals`` is open on ``nets_rerouted``: 424 against 400 (pending row). The other goals pass: 135 cells added
  (at most 150), 32 removed (80), 0 resized (40), 0 moved (0).
- ``frozen`` passes with no change to ports, pins, pin order, outline, the clock tree or any start cell's place
  beyond the 6 new clock sinks and 32 removed gates that ``except`` lists. ``equiv`` (against the patched
  copy's synthesis) and ``rtl`` (against the patched RTL) pass.
- Mutants of the patched copy 26 of 30 and 14 of 20 (bars 85% and 70%, met with no margin); coverage 98.57% of
  lines and 97.75% of branches.
- Figures: setup +0.231 ns, hold +0.023 ns (``shift``, fast), 59.986 mW, 51,324 logic cells, 3.43 m of wire.
  ``record`` wrote them to ``runs/signoff.csv`` and compared nothing in this run.

Timing of R10 (release 1.0) against E3 (release 1.1), setup and hold of every mode and corner
(``scripts/slack_compare.py``)::

    kind   mode/corner                     before     after   change
    setup  bist/fast_1p32V_m40C            +5.096    +5.090   -0.006
    setup  bist/slow_1p08V_125C            +0.227    +0.231   +0.004
    setup  bist/typ_1p20V_25C              +3.379    +3.379   +0.000
    setup  func/fast_1p32V_m40C            +5.096    +5.090   -0.006
    setup  func/slow_1p08V_125C            +0.227    +0.231   +0.004
    setup  func/typ_1p20V_25C              +3.379    +3.379   +0.000
    setup  shift/fast_1p32V_m40C           +3.933    +3.934   +0.001
    setup  shift/slow_1p08V_125C           +3.774    +3.775   +0.001
    setup  shift/typ_1p20V_25C             +3.905    +3.906   +0.001
    hold   bist/fast_1p32V_m40C            +0.076    +0.075   -0.001
    hold   bist/slow_1p08V_125C            +0.096    +0.095   -0.001
    hold   bist/typ_1p20V_25C              +0.093    +0.092   -0.001
    hold   func/fast_1p32V_m40C            +0.076    +0.075   -0.001
    hold   func/slow_1p08V_125C            +0.096    +0.095   -0.001
    hold   func/typ_1p20V_25C              +0.093    +0.092   -0.001
    hold   shift/fast_1p32V_m40C           +0.020    +0.023   +0.003
    hold   shift/slow_1p08V_125C           +0.096    +0.095   -0.001
    hold   shift/typ_1p20V_25C             +0.093    +0.092   -0.001

Worst paths of each mode at its tightest corner in E3 (``scripts/worst_paths.py``)::

    bist   setup slow_1p08V_125C    +0.231 ns  clk            u_core.u_remap.lookup_odd_reg[0][2] -> u_core.u_remap.slope_reg[15] (arrival 11.027 ns)
    bist   hold  fast_1p32V_m40C    +0.075 ns  clk            u_core.u_remap.table0_mask_reg[1] -> u_core.table_mem0.u_macro (arrival 1.588 ns)
    func   setup slow_1p08V_125C    +0.231 ns  clk            u_core.u_remap.lookup_odd_reg[0][2] -> u_core.u_remap.slope_reg[15] (arrival 11.027 ns)
    func   hold  fast_1p32V_m40C    +0.075 ns  clk            u_core.u_remap.table0_mask_reg[1] -> u_core.table_mem0.u_macro (arrival 1.588 ns)
    shift  setup slow_1p08V_125C    +1.499 ns  path           rst_n -> u_core.u_tdm_rx.lane_shift[138] (arrival 6.170 ns)
    shift  hold  fast_1p32V_m40C    +0.023 ns  clk            u_core.u_ring_if.ring_ready -> u_core.u_cfg_regs.ready_sync.stage1_reg (arrival 1.104 ns)

The release's tightest paths (R10, ``release_r10.rst``) are the same start and end points at +0.227 ns (setup)
and +0.076 ns (``func`` hold), and +0.020 ns for the ``shift`` hold on the ring's ready synchronizer.

Project checks on E3's layout
-----------------------------

Each was run by hand on E3's folders, with the same commands that ``make signoff`` runs for the ECO:

- floorplan check on the final database: 10 of 10 (7,753 scan flops on chains of 1,937, 1,937, 1,943 and 1,936);
- four-state reset check of the patched copy's synthesized netlist: pass;
- scan shift (``scripts/scan_shift.sh``): 4 of 4 chains, chain 2 with latency 1,943;
- keep-out: empty on every layer of the GDS;
- current density (``make check-current`` on E3's drop analysis): pass;
- clock report: fail as in release 1.0, ``clk`` insertion 3.599 ns and register skew 1.460 ns (R10: 3.600 and
  1.463 ns); SRAM leads in their window;
- pin map timing (``scripts/pinmap_timing.py``, then ``scripts/gen_pinmap.py --run E3``): every budget met;
  ``doc/pinmap.rst`` now carries E3's figures, which differ from R7's by at most 0.03 ns;
- power report: 59.99 mW, worst static drop 0.376% on ``VDD`` and 0.246% on ``VSS`` (``doc/power.rst``);
- hand-off (``make eco1-handoff``, 203 s): 13 views written and read back, ``func`` setup +0.231 ns and hold
  +0.075 ns at fast, as sign-off.

Antenna points on E3's GDS
--------------------------

``make eco1-antenna-strict`` (the stricter deck and its trace, 1,817 s) on E3's GDS: **0 markers on 0 gates**,
against 44 markers on 10 gates on R10's GDS. The five diodes of ``eco/antenna_pins.txt`` sit beside
``ola_mem1`` ``A_BIST_ADDR[5]``, ``table_mem0`` ``A_BIST_ADDR[7]``, ``fft_buf1`` ``A_DIN[29]`` and ``A_DIN[25]``
and ``hold23774`` ``A``, and each pin had two of the ten gate points. The repair's own antenna round added five
more diodes on nets that the ECO's routing had made long (``check_antennas`` found four).

R11
---

R11 is ``make signoff`` on 8 threads in a clean clone outside the project folder, started at commit 1ab6dbd. While
its release part ran, the clone was moved forward (fast-forward pulls) to d2a9aca, before its ECO part began;
the commits in between change the ECO's patch script (the scan enable choice), the hand-off script, the
project's make targets, the pending list, ``runs/signoff.csv`` (E3's row) and documents, and none of the
release's flow scripts, constraints or RTL. It is therefore not one commit's run from end to end.

Release part (1ab6dbd's release scripts, which equal d2a9aca's):

=================  ========  ==========================================================================
Stage              Time (s)  Outcome
=================  ========  ==========================================================================
synthesis          227
floorplan          23
placement          344
clock tree         265
route              3,065
ECO                3,080
GDS                776
sign-off           1,989     SIGNOFF OPEN, 28 passed; open ``routing`` (``top_layer``); ``record`` 17 of 17
=================  ========  ==========================================================================

``6_final.odb`` has R10's MD5 sum, 4e3fd01efa151c0e431fb066777ff7d0, so the release's database came out byte for
byte again. The GDS's sum differs from R10's (01c7ac732452a773389ee5622fee880d against
dd41c173ccfa593ac1a87eab49dbb041); its content was not compared.

ECO part (d2a9aca's scripts, on R11's own ``6_final.odb``):

=============================  ========  ================================================================
Stage                          Time (s)  Outcome
=============================  ========  ================================================================
``make eco1``                  4,139     synthesis 209, patch 423, place 14, route 998, repair 1,650,
                                         finish 820, floorplan check 25 (10 of 10)
ECO sign-off                   1,947     SIGNOFF OPEN, 28 passed; open ``routing`` (``top_layer``) and
                                         ``goals`` (``nets_rerouted`` 424); ``record`` 17 of 17 against E3
floorplan check (final)        21        pass, chains of 1,937, 1,937, 1,943 and 1,936
four-state reset               16        pass
scan shift                     200       pass, 4 chains
keep-out                       4         pass
current density                19        pass
clock report                   28        fail, ``clk`` insertion 3.599 ns, register skew 1.460 ns
pin map timing                 143       pass
=============================  ========  ================================================================

The ECO's databases after patch, placement, routing and repair, and its final database, have E3's MD5 sums
(final ``6_final.odb`` 207fde2fe842b4f1ed753656e631df23), and its sign-off figures equal E3's row in
``runs/signoff.csv`` (the ``record`` check). ``lock`` was not applicable outside the project folder, as in R10.
The whole ``make signoff`` ran from 06:18 to 10:54 UTC (4.6 hours on 8 threads) and exited 1, because the clock
report fails in both parts; every other stage and check passed.

What failed or was not checked
------------------------------

- The ``nets_rerouted`` goal is missed (pending row); no route of the changed nets that moves fewer neighbours
  was tried.
- E2 and E3 ran from E1's synthesis of the patched copy, in the main checkout; the patched copy's sources have not
  changed since.
- The clock report misses its insertion and skew targets as in release 1.0.
- The kit's extra DRC deck (``make drc-extra``) was started on E3's GDS on 4 threads and was stopped unfinished
  after 2.6 hours, with its per-table runs done and the combined deck still running; it has no result, so the
  extra rules have figures only for R7's GDS.
