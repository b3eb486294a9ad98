Runs
====

Each row is one run of the flow or of the sign-off command, on the commit
named. Timing is the slow corner in ``func`` with 5% derates and 250 ps
uncertainty. Before the clock tree the clocks are ideal, so the hold column
there only shows what the tree's repair must fix.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area
   * - P1
     - RTL before d1a7f2e (ITERATIONS 12)
     - placement
     - +0.068
     - 0
     - -0.762 ideal
     - not routed
     - not run
     - cells 0.778 mm2 without ABC buffers, core 1896.96 x 1897.56 um
   * - P2
     - d1a7f2e (ITERATIONS 10)
     - placement
     - -0.472
     - -5.123
     - -0.764 ideal
     - not routed
     - not run
     - 99,811 cells with buffers after synthesis
   * - P3
     - 28f9487 with scan flops in the flow
     - placement
     - +0.021
     - 0
     - -0.652 ideal
     - not routed
     - not run
     - 51,109 logic cells, core 1892.64 x 1893.78 um, die 2658 um
   * - B1
     - 28f9487
     - bench (7 runs)
     - frame 780 cycles
     - hop 13,094 cycles
     -
     -
     -
     -
   * - M1
     - 28f9487
     - mutants
     - all 23 of 30 caught
     - control 11 of 20 caught
     -
     -
     -
     -

   * - B2
     - 1299c14
     - bench (8 runs)
     - frame 780 cycles
     - hop 13,094 cycles
     -
     -
     -
     -
   * - M2
     - 1299c14
     - mutants
     - all 26 of 30 caught
     - control 13 of 20 caught
     -
     -
     -
     -
   * - R1
     - 28f9487 with scan, clock tree and routing scripts
     - sign-off (full)
     - -3.433
     - -349.2
     - -0.224
     - 0
     - router 0, deck 0 but density (AFil.g, GFil.g, M2Fil.h to M5Fil.h)
     - 62.0% final, cells 1.094 mm2, die 2658 um
   * - R3
     - ef6183e with 640928b, R1's floorplan
     - global route (stopped)
     - -1.81 (``scan_out``), -3.40 before repair
     - -11.28
     - -0.31
     - 0
     - not run
     - core 1893.60 x 1893.78 um
   * - R4
     - 0cad576 (floorplan) with the later flow commits, ``make signoff``
     - sign-off (full), ECO failed
     - -1.135 (-0.12 at global route)
     - -7.65
     - -0.055 slow, -0.082 fast
     - 0
     - router 0, deck 0 with density, LVS clean
     - 62% final, 50,893 logic cells, die 2658 um
   * - M3
     - ee4baf7
     - mutants (CI rehearsal and R4)
     - all 26 of 30 caught
     - control 14 of 20 caught
     -
     -
     -
     -
   * - M4
     - 4ce850c
     - mutants (``runs/mutants_m4.rst``)
     - all 26 of 30 caught
     - control 14 of 20 caught
     -
     -
     -
     - six survivors equivalent, two allowed by the specification
   * - R5
     - 3b0c32a (layout), 4f6698d (ECO)
     - GDS; sign-off cut by a machine restart
     - +0.114 on the ECO's extraction (-0.401 before it)
     - 0
     - +0.095 slow, +0.050 fast
     - 0
     - router 0 after the ECO
     - database and logs lost (``route_r5.rst``)
   * - R6
     - 5645f82 (layout), ae6a5cb (ECO on), ``make signoff``
     - sign-off (full), SIGNOFF FAIL
     - +0.169 func; -0.105 shift (``scan_en``)
     - 0 func
     - +0.093 slow, +0.051 fast
     - 0
     - router 0, deck 0 with density, LVS clean
     - 63.3% final, 51,028 logic cells, die 2658 um
   * - R6b
     - R6's routed database, ECO and later at 452aa34
     - sign-off (full), SIGNOFF FAIL on R6's leftover pending rows only
     - +0.227 func; +3.774 shift
     - 0
     - +0.096 slow, +0.020 fast (``shift``)
     - 0
     - router 0, deck 0 with density, LVS clean
     - 63.3% final, figures recorded in ``signoff.csv``
   * - R7
     - 956d7e6, ``make signoff`` (release run)
     - sign-off (full), SIGNOFF OPEN (``routing``: ``top_layer``, a ``tool:`` row)
     - +0.227 func; +3.774 shift
     - 0
     - +0.096 slow, +0.020 fast (``shift``)
     - 0
     - router 0, deck 0 with density, LVS clean; strict antenna 44 markers, extra rules 8,501 markers (listed)
     - 63.3% final, 51,028 logic cells, die 2658 um
   * - R8
     - 77ce173 (clock tree trial, not merged), ``make signoff``
     - route; stopped at the ECO
     - -0.468 before the ECO
     - -1.059
     - -0.079 slow before the ECO
     - 0
     - not run
     - ``clk`` skew 1.111 ns, insertion 4.201 ns (``clock_r8.rst``)
   * - R9
     - 7544e3a, ``make signoff``
     - ECO; GDS and sign-off not finished at stop
     - +0.227 on the ECO's extraction
     - 0
     - +0.096 slow, +0.076 fast (``func``)
     - 0
     - not run
     - final routed database equal to R7's (``route_r7.rst``)
   * - R10
     - b0a5d43, ``make signoff``
     - sign-off (full), SIGNOFF OPEN (``routing``: ``top_layer``, a ``tool:`` row); ``record`` 17 of 17
     - +0.227 func; +1.502 shift (reset path), +3.774 ``scan_en``
     - 0
     - +0.096 slow, +0.020 fast (``shift``)
     - 0
     - router 0, deck 0 with density, LVS clean; strict antenna 44 markers on 10 gates, traced
     - 63.3% final, 51,028 logic cells
   * - E1
     - release 1.1's ECO (``make eco1``) on R10's ``6_final.odb``, 12 threads from routing on
     - patch and placement; routing stopped
     - not reached
     - not reached
     - not reached
     - 0 (incremental)
     - 14 Metal5 shorts on two nets over ``table_mem0`` in every attempt
     - 132 cells added, 32 removed; patched copy 51,324 logic cells
   * - E2
     - release 1.1's ECO, scripts of 1ab6dbd, on R10's ``6_final.odb``, 8 threads
     - sign-off (full), SIGNOFF FAIL: ``electrical`` (6 scan enable buffers at fanout 9 in ``shift``), ``goals`` (433 rerouted nets), ``record`` (no row yet)
     - +0.232 func; +1.499 shift (reset path)
     - 0
     - +0.023 fast (``shift``)
     - 0 (global route of the changed nets only)
     - router 0, deck 0 with density, LVS clean
     - 135 cells added, 32 removed by sign-off's count
   * - E3
     - release 1.1's ECO, scripts of 5d77bb0, on R10's ``6_final.odb``, 8 threads
     - sign-off (full, ``--record``), SIGNOFF OPEN (``routing``: ``top_layer``, a ``tool:`` row; ``goals``: 424 rerouted nets against 400, pending); ``frozen``, ``equiv``, ``rtl`` pass
     - +0.231 func; +1.499 shift (reset path), +3.775 ``scan_en``
     - 0
     - +0.095 slow, +0.023 fast (``shift``)
     - 0 (global route of the changed nets only)
     - router 0, deck 0 with density, LVS clean; strict antenna 0 markers
     - 63.3% final, 51,324 logic cells; 135 cells added, 32 removed
   * - R11
     - ``make signoff`` in a clean clone, started at 1ab6dbd and moved to d2a9aca before the ECO part (release scripts unchanged between them), 8 threads
     - release: sign-off (full), SIGNOFF OPEN (``routing`` tool row), ``record`` 17 of 17; ECO: SIGNOFF OPEN (``routing`` tool row, ``goals`` 424 rerouted nets), ``record`` 17 of 17 against E3
     - +0.227 release, +0.231 ECO (func)
     - 0
     - +0.020 release, +0.023 ECO (``shift``, fast)
     - 0
     - router 0, deck 0 with density, LVS clean in both
     - release ``6_final.odb`` equal to R10's, ECO ``6_final.odb`` equal to E3's
   * - R12
     - ``make signoff`` in a clean clone of b2a2541, end to end, 8 threads
     - release: sign-off (full), SIGNOFF OPEN (``routing`` tool row), ``record`` 17 of 17; ECO: SIGNOFF OPEN (``routing`` tool row, ``goals`` 424 rerouted nets), ``record`` 17 of 17 against E3
     - +0.227 release, +0.231 ECO (func)
     - 0
     - +0.020 release, +0.023 ECO (``shift``, fast)
     - 0
     - router 0, deck 0 with density, LVS clean in both
     - release ``6_final.odb`` equal to R10's, ECO ``6_final.odb`` equal to E3's
   * - H1 to H5
     - route step of the ECO with held wires (``flow/eco1_hold.tcl``), on E3's placed database, 6 threads
     - detailed route, not converged (stopped); not adopted
     -
     -
     -
     - 0
     - router: DRT-0218 stop (H1, H2); 199, 302 and 87 left (H3 to H5)
     -
   * - E4
     - release 1.1's ECO with diodes on five more pins in the patch, b33b03b, on R10's ``6_final.odb``, 8 threads
     - sign-off (full), SIGNOFF OPEN (``routing`` tool row; ``goals``: 421 rerouted nets against 400); ``frozen``, ``equiv``, ``rtl`` pass; not adopted
     - +0.231 func
     - 0
     - +0.024 fast (``shift``)
     - 0
     - router 0, deck 0 with density, LVS clean
     - 135 cells added, 32 removed (sign-off); 59.99 mW
   * - E5
     - route step of the ECO with every other net's wire fixed, in rounds in one session (scripts before 51efea4, not committed), on E3's placed database, 8 threads
     - detailed route, three starts stopped (the router keeps a session's first reading, so later rounds repeat the first one's fixed nets); not adopted
     -
     -
     -
     - 0
     - router: 169, 210 and 177 left
     -
   * - E6
     - release 1.1's ECO with the two-session route step, 51efea4, from the route step on E3's placed database, R10's release results, 8 threads
     - sign-off (full, ``--record``), SIGNOFF OPEN (``routing``: ``top_layer``, a ``tool:`` row); ``goals`` pass with 387 rerouted nets against 400; ``frozen``, ``equiv``, ``rtl`` pass
     - +0.231 func; +3.775 ``scan_en``
     - 0
     - +0.095 slow, +0.023 fast (``shift``)
     - 0 (global route of the changed nets only)
     - router 0, deck 0 with density, LVS clean
     - 135 cells added, 32 removed; 59.99 mW; project checks pass but the clock report
   * - R13
     - ``make signoff`` in a clean clone of 45712b8 (the two-session route step), end to end, 8 threads
     - release: sign-off (full), SIGNOFF OPEN (``routing`` tool row), ``record`` 17 of 17; ECO: SIGNOFF OPEN (``routing`` tool row), ``goals`` pass with 387 rerouted nets, ``frozen``, ``equiv``, ``rtl`` pass, ``record`` 17 of 17 against E6
     - +0.227 release, +0.231 ECO (func)
     - 0
     - +0.020 release, +0.023 ECO (``shift``, fast)
     - 0
     - router 0, deck 0 with density, LVS clean in both; extra rules on E6's GDS 8,501 markers, as on R7's (listed)
     - release ``6_final.odb`` equal to R10's, ECO ``6_final.odb`` equal to E6's; clock report fails in both
   * - R14
     - release 1.0's layout stages (``make synth`` to ``gds``) in a clean clone of 4fe8818 on a new machine, 8 threads; the release's sign-off
     - sign-off (full), SIGNOFF OPEN (``routing`` tool row), ``record`` 17 of 17
     - +0.227
     - 0
     - +0.020 (``shift``, fast)
     - 0
     - router 0, deck 0 with density, LVS clean
     - ``6_final.odb`` equal to R10's (2.3 hours)
   * - E7
     - release 1.2's ECO (both rules) on R14's final database, scripts of 3830c51 and the antenna list of this record, 8 threads
     - repair step, stopped: its antenna round crashed in the router's diode placement (signal 11), twice
     - -1.870 before repair, +0.110 after repair_timing (slow)
     - -37.747 before repair
     -
     - 0 (route step); router 0 after the repair's detailed route
     - not run
     - patch 593 cells added, 296 removed, 1,137 nets; repair 62 added, 17 resized; no final database

   * - E8
     - release 1.2's ECO (both rules) on R14's final database, from the patch step at e8ee155 and bee64d8 and from the new timing step at 865174c, 8 threads
     - sign-off (full, ``--record``) SIGNOFF FAIL on ``frozen`` and ``goals``; again at 04db2d0, with the size goals and frozen exceptions revised, SIGNOFF OPEN with 30 passed (``routing`` tool row), ``frozen``, ``goals``, ``equiv``, ``rtl`` pass, ``record`` 17 of 17
     - +0.154 func (-0.210 after the repair step); +1.388 ``shift``
     - 0
     - +0.083 slow, +0.023 fast (``shift``)
     - 0 (global route of the changed nets only)
     - router 0, deck 0 with density, LVS clean, strict antenna deck 0
     - 647 cells added, 295 removed, 1,740 nets rerouted; 60.00 mW; project checks pass but the clock report

   * - E9
     - ``make eco1`` at a9f97dc in a fresh work folder from synthesis, on R14's final database, 8 threads
     - timing step; stopped in the finish step at the end of the session
     - +0.154 (timing step's extraction)
     - 0
     - +0.083 slow
     - 0
     - not run
     - every database equal to E8's, the final one included (``dbc4106b...``)

   * - E10a
     - release 1.2 with the lead by the larger sum (eco/07 at 3f7e99e) on R14's final database, 8 threads
     - stopped in the patch step: 2,217 new gates over the limit of 600 (1,264 of them a copy of the 64-way read)
     - not reached
     -
     -
     -
     - not run
     - no database

   * - E10b
     - the same with eco/07 at 4673807 (compare of two registered sums in the advance)
     - stopped in the repair step's second pass
     - -6.863 before repair, -2.596 by the repair's own estimate
     -
     - +0.082 slow before repair
     - 0 (route step)
     - router 0 after the route step
     - patch 697 cells added, 321 removed, 1,152 nets; no final database

   * - E11
     - the same with eco/07 at 9664485 (lead registered from the live read of the bin above), 8 threads
     - stopped in the patch step: 1,790 new gates over the limit of 700 (1,264 of them a copy of the 64-way read)
     - not reached
     -
     -
     -
     - not run
     - no database

   * - E12
     - the same with eco/07 at 89e738e (the compare kept as a module) and the patch step at 49019a0 (named
       stand-ins), 8 threads
     - stopped in the repair step's second pass: four upsized release buffers not legalised (DPL-0036)
     - -4.003 before repair, -1.386 after the first pass (extracted)
     - -134.463 before repair, -31.113 after the first pass
     - +0.090 slow after the first pass
     - 0 (route step)
     - router 0 after the route step
     - patch 659 gates copied, 748 cells added, 349 removed, 1,218 nets; no repaired database

   * - E13
     - E12 with a scratch change of the patch step (a buffer for each release net with 4 or more new loads), not
       committed
     - stopped in the route step: its placement read worse than E12's
     - -2.93 at placement (E12 -2.23, E8 -0.91, wire estimates)
     - -84.3 at placement (E12 -55.5)
     -
     - not routed
     - not run
     - patch 762 cells added, 1,233 nets; no database kept

   * - E14
     - E12's patch with the place step sizing the new cells (bc20d62), 8 threads
     - stopped in the repair step when the session ended
     - -0.84 at placement (wire estimates); -2.319 before repair (extracted)
     - -56.200 before repair
     - +0.083 slow before repair
     - 0 (route step)
     - router 0 after the route step
     - patch 748 cells added, 349 removed; place step upsized 61 new cells

   * - E15
     - the patch step's buffers on taken nets and the place step's sizing (01fed20), 8 threads
     - stopped in the route step when the session ended
     - -0.04 at placement (wire estimates); the place step's own estimate -0.510
     -
     -
     - not finished
     - not run
     - patch 762 cells added, 349 removed, 14 buffers on taken nets; place step upsized 47 new cells

   * - R15
     - ``make signoff THREADS=8`` from a clean clone of c197324, on a 2.0 GHz machine
     - release 1.0 rebuilt (5.0 hours); its sign-off and release 1.2's ``make eco1`` running at the last record
     - +0.227 after the release's repair, its own extraction
     - 0
     - +0.096 slow after the release's repair
     - 0 (route)
     - sign-off running
     - ``6_final.odb`` R10's bytes

   * - R16
     - stage by stage at 3c0a0f9 (to the clock tree) and f550c25 (route on), 6 um ring gap, 3,176 SRAM diodes, 8 threads
     - release 1.0 laid out and signed off: SIGNOFF FAIL on one capacitance item (open with its pending row)
       and the ``routing`` tool row
     - +0.157 (sign-off)
     - 0
     - +0.035 (``shift``, fast)
     - 0 (route)
     - clean; strict antenna deck 2 gates of one delay cell at 201.9; TM2.bR 0
     - ``6_final.odb`` new; 60.19 mW; wire 3.435e6 um

   * - E16
     - release 1.2's lead by the larger sum on R16, ``make eco1`` from the patch step at d8ba5a2, 8 threads
     - repair step's first pass: legalization moved a cell 624.7 um; started again at 499b58f, in its second pass
       at the last record
     - -0.740 extracted before repair, +0.102 on the repair's estimate after held setup repair, -2.113 extracted
       after the first pass; -1.394 after the first pass of the second try
     -
     -
     - not finished
     - not run
     - 757 new cells placed, farthest 214.1 um from the patch's place

   * - R17
     - the release's repair stage at 499b58f on a copy of R16's routed database, then the GDS steps, 6 threads
     - started; no result on record
     -
     -
     -
     -
     -
     -

Records: ``flow_placed.rst`` (P1), ``place_p3.rst`` (P2 and P3),
``bench_yosys_partselect.rst`` (B1 and M1), ``route_r1.rst`` (R1), ``route_r4.rst`` (R3, R4 and M3), ``mutants_m4.rst`` (M4), ``route_r5.rst`` (R5), ``route_r6.rst`` (R6 and R6b), ``route_r7.rst`` (R7 and R9), ``clock_r8.rst`` (R8), ``release_r10.rst`` (R10 and E1), ``release_r11.rst`` (E2, E3 and R11), ``release_r12.rst`` (R12, H1 to H5, E4), ``release_e6.rst`` (E5, E6), ``release_r13.rst`` (R13), ``release_e7.rst`` (R14, E7), ``release_e8.rst`` (E8, E9), ``release_e10.rst`` (E10a, E10b, E11), ``release_e12.rst`` (E12 to E15), ``release_r15.rst`` (R15), ``release_r16.rst`` (R16, E16, R17). B2 and M2 come from a CI run on a
clean checkout, after the test-mode run, the IFFT saturation stream, the BIST
length check and the cut-command check were added to the bench.
