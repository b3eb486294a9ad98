R16: release 1.0's layout with the core ring's 6 um gap and the SRAM diodes, and release 1.2's ECO fixes
=====================================================================================================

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
