Release 1.1: the route step with fixed wires, E5 and E6
=======================================================

E3 and R12 missed the ECO's own goal ``nets_rerouted`` with 424 nets against the plan's 400. The bulk of the excess
was the detailed router's: in E3's route step it changed the wires of 131 nets that the patch had not touched, while
it cleared the violations beside the new wires (E3's route: 840, 323, 351, 12, 0). E5 and E6 route the changed nets
first with every other net's wire fixed. Both ran ``make eco1 ECO1_FROM=route`` on E3's placed database
(``eco1_2_place.odb``, the same bytes as R12's) with the release's results of R10, on 8 threads, in
``build/eco1f``.

The mechanism
-------------

The router reads a net whose wire begins with a path of type FIXED as a fixed net: it never rips it up and does not
write it back, and with a fixed net in the design its iterations that would rip up every net route only the nets
that have no wire. ``flow/eco1_fix.tcl`` gives each signal net that keeps its wire a copy of that wire with FIXED
paths for the length of one route, keeps the wire itself detached, and attaches it again afterwards. On E3's routed
database the copies took 24 s for 68,441 nets (2,972,303 wire opcodes); the DEF's NETS section with the copies equals
the original's with FIXED read as ROUTED, and the DEF after release equals the DEF before, byte for byte.

E5: fixed routes in rounds, one session (stopped, not adopted)
--------------------------------------------------------------

E5 wrapped every ``detailed_route`` of the route and repair steps: a fixed route, then the nets named by its remaining
violations (fixed neighbours included) lost their wires and were routed again in a second round, then the router's
own route with nothing fixed. Three starts, each stopped:

- the fixed route ran past its planned stop, since the flow passes its own last iteration (64 by default):
  770, 254, 282, 215, 197, 183, 175, 171, 170, 169, 169;
- with 7 iterations the first round ended at 175; the report's sources were split as a Tcl list, which drops the
  backslashes of names such as ``u_core.rot_tag\[0\]`` (86 of the 250 changed nets have them), so 22 violations were
  read as lying on fixed wires only and their nets were not freed;
- with that mended, round 1 left 175 violations and freed 111 nets; round 2 read 347 and ended at 177; the router's
  own route in the same session then read 233, stayed at 177 to 180 for over 60 iterations and wrote no wire for
  68,244 nets, which the next step found wireless.

The cause of the last two results: the router reads the design once per OpenROAD session (``DRT-0150 Reading
design`` appears only at the first route) and keeps each net's fixed flag and wiring for the session's later routes.
A second route in one session therefore repeats the first one's fixed nets, and its write-back skips them. The
wrapper now refuses a second route in one session.

E6: a fixed route and the router's own route in two sessions (scripts of 51efea4)
---------------------------------------------------------------------------------

``flow/eco1_route.tcl`` runs twice (``ECO1_ROUTE_PART``): the part ``fixed`` removes the changed nets' wires, routes
them from a fresh global route once with every other net fixed, for 7 iterations, and writes ``eco1_3_fixed.odb``;
the part ``rest`` reads it and runs E3's route with its rounds, now on a database where only the violations beside
the new cells are left. The repair step is E3's, unchanged.

=============  ========  ==========================================================================================
Step           Time (s)  Outcome
=============  ========  ==========================================================================================
route, fixed   1,198     250 nets routed with 68,191 fixed; violations 770, 254, 282, 215, 197, 183, 175 (7
                         iterations, the planned stop): Metal2 shorts and spacings between a new wire and a fixed one
                         in the crowded rows beside the new cells; the wires of the changed nets only changed (DEF
                         comparison: 123 changed, 127 new, 32 removed, 0 other nets)
route, rest    827       the router's own route on that database: 244, 244, 244 (the three iterations that route
                         only wireless nets), 35, 0; antenna check 4 nets
repair         1,866     E3's repair on extracted wires: 8 cells added, 7 routed nets lose their wires; detailed
                         route 137, 58, 56, 0; one antenna round (4 nets), 0 after it; after the pass setup
                         +0.231 ns (slow), hold +0.075 ns (fast), no repairable slow net
finish         923       reports, GDS, seal ring, kit fill and own fill
check          30        floorplan check 10 of 10, chains of 1,937, 1,937, 1,943 and 1,936
=============  ========  ==========================================================================================

The route step took 2,025 s against E3's 789 s: the fixed route's first iteration alone took about 8 minutes, and the
second session reads the design and computes the pins' access points again.

Rerouted nets
-------------

The project's DEF comparison (each net's ``ROUTED`` wiring in the DEF of a step's database against the DEF of R10's
final database that sign-off's ``frozen`` check wrote for E3) counts, after each step:

==============  =======================  ===========  ========  =======  =====
Database        changed, on the patch's  changed,     new nets  removed  total
                list of changed nets     other nets
==============  =======================  ===========  ========  =======  =====
E3 route        123                      131          127       32       413
E6 fixed route  123                      0            127       32       282
E6 route        123                      97           127       32       379
E3 repair       123                      141          135       32       431
E6 repair       123                      104          135       32       394
==============  =======================  ===========  ========  =======  =====

E3's sign-off counted 424 where this comparison counts 431; its own count for E6 is in the next section.

Sign-off of E6
--------------

``signoff run signoff/lowick_chip-eco1.toml -D work=<R10's flow folder> -D eco=build/eco1f --record`` (2,157 s):
**SIGNOFF OPEN, 29 passed**; open only ``routing`` (``top_layer``, the ``tool:`` row that counts the 28 bond pads);
``rebuilt``, ``levels``, ``faults`` not applicable, and ``record`` not compared because ``--record`` wrote the run's
15 figures to ``runs/signoff.csv`` (they move from E3's by at most 0.01%: setup 0.230595 against 0.230615 ns, hold
0.022993 against 0.022984 ns, 59.9861 against 59.9862 mW, wire 3.43034e+06 against 3.43038e+06 um).

- ``goals``: cells added 135, removed 32, resized 0, moved 0, **nets rerouted 387 (at most 400), pass**; the pending
  row for it is removed.
- ``frozen`` 7 of 7, ``equiv`` and ``rtl`` pass (``rtl``: 12 of 26,022 compare points rest on 20,000 random cycles,
  as in E3); DRC (591 KLayout rules with density), LVS, antenna (0 nets), IR drop (0.376% ``VDD``, 0.246% ``VSS``),
  electrical and clocks pass.

Worst paths at each mode's tightest corner (sign-off's extraction):

=====  =====  ==========  ===============================================================================
Mode   Check  Slack (ns)  Path
=====  =====  ==========  ===============================================================================
func   setup  +0.231      ``u_remap.lookup_odd_reg[0][2]`` to ``u_remap.slope_reg[15]`` (slow)
func   hold   +0.075      ``u_remap.table0_mask_reg[1]`` to ``table_mem0`` ``A_BM[31]`` (fast)
bist   setup  +0.231      as in func (slow)
bist   hold   +0.075      as in func (fast)
shift  setup  +3.775      ``scan_en`` to ``u_tdm_tx.lane_shift[110]`` ``SCE`` (slow)
shift  hold   +0.023      ``u_ring_if.ring_ready`` to ``u_cfg_regs.ready_sync.stage1_reg`` (fast)
=====  =====  ==========  ===============================================================================

The project's checks on E6 (the ECO part of ``scripts/make_signoff.sh``, run by a scratch driver with the same
commands): floorplan check (final) pass, four-state reset pass, scan shift pass on 4 chains, keep-out pass, current
density pass, clock report fail (``clk`` insertion 3.599 ns, register skew 1.460 ns, as in E3), pin map timing
pass (143 s; ``doc/pinmap.rst`` regenerated from it by ``scripts/gen_pinmap.py --run E6``, every budget met, no
figure more than 0.008 ns from E3's).

``make eco1-handoff`` built the 13 views from E6 and read each back (194 s): 68,805 cells in the netlist, 188,693 in
the power netlist, ``func`` setup +0.231, +3.379, +5.090 ns and hold +0.095, +0.092, +0.075 ns at slow, typical and
fast. ``make eco1-antenna-strict`` on E6's GDS: **0 markers on 0 gates** (38 minutes, beside the sign-off).
``doc/power.rst`` keeps E3's tables: E6's sign-off gives the same total (59.99 mW) and drops (0.376% ``VDD``,
0.246% ``VSS``), and the power report was not run on E6 here; it was run on E6's sign-off output afterwards, and
``doc/power.rst`` now gives E6's column.

What was not done
-----------------

- ``make signoff`` has not run end to end at a commit with the two-session route step. R12 (b2a2541) ran it with
  E3's route step. E6 ran ``make eco1`` from the route step on E3's placed database, which R12 rebuilt byte for byte,
  with R10's release results, which R12 also rebuilt byte for byte; the steps before the route and the release's
  scripts are unchanged since b2a2541. A run from a clean clone is the check that remains (about 4.5 hours on 8
  threads). R13 (``runs/release_r13.rst``) made that run afterwards, from a clean clone of
  45712b8, and gave E6's databases and figures.
- E6's databases were not compared with a second build of the same commit here; R13's build of 45712b8 afterwards
  gave the same databases (MD5 sums equal).
- The kit's extra DRC deck was not run on E6's GDS (about 3.4 hours in one run set on R7's). It ran afterwards, beside
  R13 (``runs/release_r13.rst``): 8,501 markers, the same count for each rule as on R7's GDS.
- The fixed route stops after 7 iterations by design; why 175 violations remain beside the new cells with every
  other net fixed (shorts on Metal2 against fixed wires over or beside the new pins) was not traced net by net.
