R15: make signoff from a clean clone of c197324, and the ECO's repair with the release's cells held
==================================================================================================

R15 is ``make signoff THREADS=8`` from a clean clone of c197324 under ``/var/cache``, started at 22:22 UTC on
2026-12-26, with nothing changed in the clone while it ran. c197324 carries release 1.2's ECO of the lead by the
larger sum as E15 ran it (the patch step's buffers on taken nets, the place step's sizing of the new cells), the
repair step that holds the release's cells (below) and the pending rows for the three ECO size goals that the
patch step alone misses.

The machine
-----------

This machine's cores run at 2.0 GHz (``Intel(R) Xeon(R) Processor @ 2.00GHz`` in ``/proc/cpuinfo``), and every
stage of R15 took about twice as long as in R13 on the same commands at the same thread count:

=============================  ===========  ===========  ==========================================================
Stage                          R15 (s)      R13 (s)      Outcome in R15
=============================  ===========  ===========  ==========================================================
synthesis                      369          248          pass (beside a CI rehearsal for the first 20 minutes)
floorplan                      35           26           pass
placement                      567          334          pass
clock tree                     550          281          pass
route                          7,163        3,347        pass; ``5_route.odb`` 098ca644bac8c5e268eccfd5bf8fab78,
                                                         R10's sum before the repair on extracted wires
ECO (release 1.0's)            7,867        3,584        pass; setup at slow -0.401 ns before, +0.170 ns after
                                                         pass 1 (71 cells added, 4 resized), +0.227 ns after
                                                         pass 2 (13 added), on its own extraction
GDS                            1,557        981          pass; ``6_final.odb`` 4e3fd01efa151c0e431fb066777ff7d0,
                                                         R10's sum
=============================  ===========  ===========  ==========================================================

The release's layout took 18,108 s (5.0 hours) and its final database is R10's byte for byte. At 03:25 UTC the
release's sign-off and checks and release 1.2's ``make eco1`` started side by side. The ECO's synthesis took
356 s, and by 04:02 its patch step's log gave E15's figures again: 659 gates in the new cones, 14 nets with four or
more new loads behind a new buffer, 349 cells removed and 11 antenna diodes. That was the last record of R15 in
this file: its sign-off, its checks and the ECO's later steps were still running. c197324's repair holds the
release's cells in hold repair too, which the scratch run below showed to stop on ``RSZ-3009``, so R15's ECO is
not expected to pass its repair step; its routed database is where a repair at the later flow can start.

At this rate ``make signoff`` takes about 10 hours end to end (the release's layout about 5 hours, ``make eco1``
about 4.4 hours, the ECO's sign-off and checks about 1.2 hours, the last two estimated from E12's and E8's step
times).

The ECO's setup repair holds the release's cells
------------------------------------------------

``flow/eco.tcl`` is the release's repair on extracted wires, which release 1.2's ECO runs on its routed patch. In
E8 it upsized two release cells that then had to move (the ``frozen`` check's placement item and the goal
``cells_moved`` failed), and in E12 its second pass upsized four release buffers that the legalizer could not
place (``DPL-0036``). With ``ECO_HOLD_CELLS``, which the ECO's repair stage sets to the patch step's list of new
cells, every other cell is do-not-touch while ``repair_timing -setup`` runs. The release's own run sets no list
and is unchanged.

c197324 held the release's cells through setup and hold repair and compared every release cell's master at the
end of hold repair with the pass's start. Scratch runs of the held-cell section and the check, each on a copy of
R15's clock-tree database (``4_cts.odb``, placement wire estimates, 4 threads, the 595 cells on the 30 worst setup
paths named free and 67,607 cells held), showed three things:

- ``repair_timing -setup -setup_margin 0.5`` with the cells held took setup at slow from +0.005 ns to +0.272 ns
  with 18 cells added and 48 free cells resized or removed, and no held cell changed;
- ``repair_design`` with the cells held stopped with ``RSZ-3006`` (failed to insert a buffer before the loads of a
  net, a held load), and ``repair_timing -hold`` with the cells held stopped with ``RSZ-3009`` (``insert_buffer``
  failed on a held driver, ``u_core.u_mbist.bist_addr[2]``);
- with one held ``sg13g2_nand2_1`` (``_091519_``) swapped to ``sg13g2_nand2_2`` by hand, the check stopped with
  "repair changed 1 held cells of the release".

c197324 does not hold cells in ``repair_design`` itself, but its check counts what ``repair_design`` resizes,
so its repair stops wherever ``repair_design`` resizes a release cell. The flow now holds the release's cells in
setup repair alone, lists the release cells that ``repair_design`` resizes, and stops if setup or hold repair
changed a release cell's master (the check now starts after ``repair_design``).

The same scratch run at the flow's form (``repair_design`` free, setup repair held, ``repair_timing -hold
-hold_margin 0.3`` free) on the same database: ``repair_design`` added 11 cells and resized no release cell,
setup repair took setup at slow from +0.005 ns to +0.272 ns, hold repair took hold at fast from +0.079 ns to
+0.158 ns (8,075 cells added in all at that margin) without changing a release cell's master, no cell was left
do-not-touch and the check passed; with ``_091519_`` swapped to ``sg13g2_nand2_2`` by hand, the check stopped with
"setup or hold repair changed 1 held cells of the release".
