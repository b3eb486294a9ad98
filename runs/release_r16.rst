R16: release 1.0's layout with the core ring's 6 um gap and the SRAM diodes, and release 1.2's ECO fixes
========================================================================================================

R16 rebuilds release 1.0's layout with two changes to the layout, none to the RTL, and carries three changes to
release 1.2's ECO steps. It ran stage by stage in ``/work/main`` with ``build/`` a link to ``/var/cache``, on
2026-12-28, on a machine whose stages ran at about R13's speed (``AMD EPYC``, 15 cores), at 8 threads.

- ``flow/pdn.tcl``: the core ring's two 10 um lines are 6 um apart, not 4 um. The kit's recommended rule TM2.bR
  asks 5.0 um beside a TopMetal2 line wider than 5.0 um over a run of more than 50 um; the two TopMetal2 ring
  lines run side by side along the north and south sides, where a 4 um gap broke it at (1327.92, 361.78) and
  (1327.92, 2295.56) um. The ring now takes 34 um of the 60 um between the pad cells and the core.
- ``flow/sram_diodes.tcl`` (from ``flow/pre_grt.tcl``, before global routing): a ``sg13g2_antennanp`` beside each
  of the 2,600 SRAM input pins and beside each of the 576 gate inputs that SRAM outputs drive, 3,176 in all,
  legalised by detailed placement. On R16's placed database the legalizer moved them and their neighbours
  0.5 um on average and 40.9 um at most (HPWL +2%); the diode pins lie 9.6 um from the nearest other pin of
  their net at the median and 39.2 um at most.
- ``flow/post_grt.tcl``: the three incremental global routes after repair may finish over the capacity that
  ``flow/fastroute.tcl`` holds back (65% of Metal2), since R16's first route stage stopped on ``GRT-0116`` after
  hold repair with the diodes in place; the detailed router then has the held-back tracks.

Stages
------

=============================  ===========  ====================================================================
Stage                          Time (s)     Outcome
=============================  ===========  ====================================================================
synthesis                      210          pass (at 3c0a0f9's sources; the later commits change no RTL)
floorplan                      24           pass; ring lines at y = 347.78 to 357.78 um (``VDD``) and 363.78 to
                                            373.78 um (``VSS``) on the south side, 6 um apart
placement                      330          pass
clock tree                     263          pass
route, first try               1,952        FAIL: ``GRT-0116`` at the incremental route after hold repair
route                          4,946        pass; 0 violations after 5 iterations (17,670, 3,981, 3,380, 102,
                                            0), 2 antenna violations repaired, 0 left; the incremental routes
                                            wrote no congestion report
ECO (release 1.0's)            4,143        pass; setup at slow -0.601 ns before, +0.158 ns after pass 1 (67
                                            cells added, 8 resized), +0.157 ns after pass 2 (8 added); hold
                                            +0.100 ns at slow and +0.062 ns at fast
GDS                            994          pass; ``runs/route_r16.png`` drawn from it by ``make route-picture``
=============================  ===========  ====================================================================

Of the 3,176 SRAM diodes, 48 sit on a net without an SRAM pin in the routed database before the release's ECO
stage (``5_3_route_before_eco.odb``) and 63 in the final database (``6_final.odb``): the repairs after global
routing and on extracted wires put a fanout, wire or slow-net buffer between the diode and the SRAM pin that it
was placed beside, so those 63 no longer protect that pin. The strict antenna deck
on the final GDS (below) is what judges whether any pin is left over its ratio.

Release 1.2's ECO steps
-----------------------

The ECO of the lead by the larger sum at fb57a84 missed setup at slow by 1.624 ns
(``u_core.u_remap.advance_bin_reg[1]`` to ``syn_phase_mem_din[47]``, 37 endpoints) and the clock slew limit at
typical on 6 pins (164.33 ps at ``u_core.u_remap.advance_sum_reg[8]/CLK``). Three scratch runs on R16's
databases, none of them a layout of record, gave the reasons and the changes:

- A scratch ECO patch and place step on R16's clock-tree database (``4_cts.odb``, 4 threads): the patch gives 757
  new cells, and the new flops of the lead's sum and of the accumulator's first add take clock leaves of
  registers 43 to 248 um away (``advance_sum_reg[8]``, ``first_add_reg`` and ``first_pending_reg`` one leaf,
  161 to 248 um from its register). The repair step now gives each new clock pin more than 100 um from its
  net's driver a ``sg13g2_buf_16`` of its own, shared within a 150 um cell (``flow/eco.tcl``); on the scratch
  placement that put 14 pins behind 11 buffers.
- ``repair_timing -setup -sequence "buffer,split,clone"`` with pin swap, sizing down, buffer removal, the last
  gasp and VT swap skipped, on R16's placed database (placement wires, 5 passes): setup at slow from -0.28 to
  +0.29 ns with 48 buffers inserted and no existing cell's master changed. The ECO's repair step holds the
  release's cells in setup repair, so a release driver whose net took new loads could not be buffered; it now
  runs such a repair with every cell free between two held passes, and stops if it changed a release cell.
- A scratch patch and place step on R16's routed database: legalization moved new flops up to 367.1 um from the
  patch's places (16.7 um on average), since the release's rows round the remap unit are full. The place step
  now frees more room and starts again when a new cell moves more than 50 um; on the same patch the farthest
  move is 214.1 um and the average 14.1 um, with the setup estimate unchanged at -0.045 ns.

Sign-off and checks
-------------------

``signoff run signoff/lowick_chip.toml -D work=build/flow --out build/flow/signoff_full --record`` (06:16 to
07:09 UTC, 3,157 s, beside the ECO's patch and route steps and the strict antenna deck) ended **SIGNOFF FAIL**:
27 checks passed, ``routing`` open on the ``tool:`` row (the 28 bond pads counted above Metal5), and
``electrical`` failed on one item at the slow corner in all three modes: ``wire27327/X`` (``sg13g2_buf_1``, a
wire buffer of the repair after global routing) drives 306.2 fF against at most 300, on a net whose other loads
are a buffer, a delay cell and three diodes of the router's antenna repair. The release's repair on extracted
wires had reported one slow net it could buffer after its second pass, which is its last. A row for that item
went into ``signoff/pending`` after the run had started; ``signoff run ... --only electrical --out
build/signoff/r16_electrical`` then gave the item open under that row (SIGNOFF PARTIAL, ``electrical`` open). The
full run was not repeated.

=============================  ====================================================================
Figure                         R16 (R7's record in brackets)
=============================  ====================================================================
setup at slow                  +0.157 ns in ``func`` and ``bist`` (+0.227 ns)
setup at typical, fast         +3.386 ns, +5.066 ns
hold at slow, typical, fast    +0.100, +0.093, +0.035 ns (``shift`` at fast) (+0.020 ns worst)
clock slew at typical          78.8 ps, 0 of 7,749 clock pins over
power                          60.19 mW (60.21 mW)
static drop                    0.378% ``VDD``, 0.246% ``VSS``
wire length                    3.435e6 um (3.412e6 um)
cell area                      1.159e6 um2 (1.141e6 um2)
DRC, LVS, antenna              pass (591 KLayout rules with density; 190,825 instances compared);
                               sign-off's antenna check 0 nets
=============================  ====================================================================

``--record`` wrote these figures as release 1.0's row in ``runs/signoff.csv`` (the ``record`` check is not
applicable in a recording run). Its excepted and timed endpoints are 8,352 and 69,227, against R7's recorded
8,356 and 69,229; the early run on R16's placed database gives 8,352 and 69,227 too.

The project's checks, after the sign-off (``build/flow/stage_times.txt``): floorplan (final) pass, four-state
reset pass, scan shift pass (four chains), keep-out pass, ``check-tm2-space`` pass (the 4 um case fails with one
marker at 4.000 um over 1,000 um, the 6 um case passes, R16's GDS has 259 TopMetal2 polygons, 186 wide parts and
no marker; the kit's own table, ``make drc-extra DRC_TABLES=topmetal2``, gives 0 markers on R16's GDS in 89 s, as
it does on the 4 um case), current density pass, pin map pass, and the clock report FAIL on its two own targets as in every
run since R4: ``clk`` insertion 3.616 ns against 3.0 and register skew 1.490 ns against 1.0, with the SRAM leads
0.326 to 0.655 ns, all inside their window.

``make antenna-strict`` (the kit's antenna deck with a diode counted only in its own net's ratio, 06:16 to 07:17)
gave 12 markers on 2 gate points, both the input of one hold delay cell: ``hold23895/A`` (``sg13g2_dlygate4sd3_1``)
on ``u_core.stream_frame[0]``, cumulative ratio 201.9 against 200, from 107.8 um of Metal2 before the driver
joins on Metal3 (``make antenna-trace``). No SRAM input is marked; on R7's and R10's GDS the same deck marked 44
markers on 10 gates, 8 of them SRAM inputs, among them ``ola_mem1`` ``A_BIST_ADDR[5]`` at 251.7.
``eco/antenna_pins.txt`` now gives that delay cell's input a diode in release 1.2's patch.

Release 1.2's ECO on R16 (E16)
------------------------------

``ECO1_FROM=patch make eco1 THREADS=8`` at d8ba5a2 on R16's final database started at 06:16 UTC, after the ECO's synthesis
(188 s, run at 02:46 with ``ECO1_TO=synth`` while the release was laid out); the patch step took 1,190 s and the
place step 68 s (757 new cells, farthest move 214.1 um after the room was widened once, setup at slow -0.045 ns
on the placement's estimate after sizing), the route step 4,158 s (1,228 nets in the fixed route, 0 violations
after the router's own route). The repair step started at 07:38: on its extraction setup at slow was -0.740 ns
(fb57a84's ECO ended at -1.624 ns), hold +0.065 ns at slow and +0.014 ns at fast; its clock leaf step put 18 far
new clock pins behind 14 buffers; ``repair_design`` resized no release cell; the held setup repair took setup
to +0.102 ns on the repair's estimate (24 new cells upsized, 19 pin swaps, no endpoint left), so the repair by
buffering alone had nothing to do; hold repair added one cell. The pass's legalization moved one of its 86 new or
resized cells 624.7 um (3,227.9 um in all), and the pass's extraction after routing (2,175 s into the step) read
setup at slow -2.113 ns (TNS -57.846 ns), hold +0.064 ns at slow and +0.048 ns at fast, with no repairable slow
net. The step was stopped in its second pass, and started again at 499b58f on the same routed database
(``ECO1_FROM=repair``, 8 threads, 14:16 UTC), whose repair passes put the cells back and free more room when a
cell moves over 50 um and add no buffer weaker than ``sg13g2_buf_4``. In its first pass, ``repair_design``
inserted 51 buffers and the held setup repair took setup at slow to +0.113 ns on its estimate (72 new cells
upsized); the legalization took a
clock leaf buffer of the new flops (``eco_clock_leaf_127334``) 220.7 um with the decaps freed within 10 um, and no
cell farther than 80.4 um (``eco1_186``, a new cell) with those within 30 and 80 um; the pass routed (detailed
route 810 s) and its extraction read setup at slow -1.394 ns (TNS -29.332 ns), hold +0.063 ns at slow and
+0.062 ns at fast, no repairable slow net. So the far move explains only part of the gap between the repair's
estimate and the extraction; the paths of that extraction were not read before this record. In the second pass
the held setup repair took the estimate from -1.394 to -0.152 ns (33 new cells upsized) with 9 endpoints left,
the worst ``u_core.u_remap.syn_phase_mem_din[47]``, the same path family as fb57a84's miss, and the repair by
buffering alone added one cell. The rest of that pass, the timing and finish steps, E16's sign-off and its
checks have no result on record.

Release 1.0's repair on R16's routed database (R17)
---------------------------------------------------

R16's capacitance miss was traced on R16's final database: in the second pass of the release's repair on extracted
wires, ``repair_design`` split a long net with ``wire27327`` (``sg13g2_buf_1``, 0.3 pF limit at slow), the
slow-net step then put a ``sg13g2_buf_8`` ahead of it, and the buffer was left driving five loads over 1,115 um of
half-perimeter, 0.299 pF of wire at slow. The first pass had done the same with ``wire27269`` (0.31 pF after
routing). Repair sees no wire on a net that it creates (``EST-0027``), and on R16's database one in ten signal nets
with a half-perimeter of 200 um or more carried over 1.6 times that half-perimeter's wire capacitance at the kit's
signal wire rate (2,379 nets; the largest ratio 6.0), so no estimate margin covers a weak buffer there. Between
R16's clock tree (``4_cts.odb``) and its global route (``5_1_grt.odb``), the SRAM diodes' legalization and the
repair after global routing moved 12 tree buffers by up to 11.5 um and 38 of 7,747 registers; R7's databases are
not on this machine, so the clock report's growth (3.600 to 3.616 ns insertion) was not traced pin by pin.

R17 is the release's repair stage (``flow/eco.tcl`` at 499b58f, 6 threads) on a copy of R16's routed database
before that stage, followed by the GDS steps, started at 14:16 UTC. It has no result on record.


A scratch ECO from R16's routed database before the release's own ECO stage (``5_3_route_before_eco.odb``, the
earlier place step, 4 threads), which is not a layout of record, reached the repair step: setup at slow -0.853 ns
on its extraction before repair; the held setup repair took it to -0.148 ns on the repair's estimate (22 new
cells upsized), and the repair by buffering alone then found 4 endpoints and changed nothing. Its clock leaf
step put 21 new clock pins behind 17 buffers, and ``repair_design`` resized 5 release cells (``sg13g2_nand2_1``
to ``_2`` and the like), which the repair step lists and which the ``frozen`` check and the goal
``cells_resized`` (at most 40) judge.

What failed or was not checked
------------------------------

- R16's sign-off is SIGNOFF FAIL as run; with the pending row for ``wire27327`` its electrical item is open.
- The first route stage stopped on ``GRT-0116``; the incremental routes of the second wrote no congestion report,
  so their overflow is not known; the detailed route ended with 0 violations.
- R16 ran stage by stage in the working tree, not as one ``make signoff`` from a clean clone: synthesis to the
  clock tree at 3c0a0f9, the route stage from f550c25 (d8ba10e, during it, changed only a message of
  ``flow/post_grt.tcl``), the release's ECO stage and GDS at 50b3635, whose ``flow/eco.tcl`` differs from
  3c0a0f9's only in what runs when the ECO names its new cells.
- E16 has no final layout, sign-off or project checks yet; the ECO's size goals and its setup and clock slew at
  these steps are not measured.
- R17 has no result yet; the capacitance mend is not measured on a finished layout.
- The kit's extra DRC rules were not run on R16's GDS.
