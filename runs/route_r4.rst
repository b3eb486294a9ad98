Second routed chip
==================

R1 missed setup by 3.43 ns, hold by 0.22 ns, clock slew and every port budget. Its record traced the setup misses to
nets that route around a macro row and to the missing repair after global route. R3 and R4 took the fixes for both
into the flow, and R4 also changed the floorplan. R4 is a ``make signoff`` run from a fresh checkout.

Flow changes
------------

- Port budgets are written against the clock's edge at its pin (``set_input_delay -clock``), since at pads sign-off
  reads them there. ``tdm_dout`` is strobed 32 ns into the shift period, because ``tdm_tx`` launches on the falling
  edge in test mode too.
- ``flow/post_cts.tcl`` reads the constraints with propagated clocks and corrects the tree in three ways: a
  ``sg13g2_buf_16`` beside the registers of each leaf net longer than 250 um (173 in R4), an SRAM clock lead of
  0.7 ns on placement estimates, and buffers in front of early registers on ``clk``'s port paths. The buffers in front
  of a group of clock pins go in at once from a measured step, so the tree stage took 9 min in R4 against 13 in R1.
- ``flow/post_grt.tcl`` repairs slew, setup and hold on the global route's wires before the antenna repair.
- ``flow/pre_drt.tcl`` fills the free row space with ``sg13g2_decap_8`` and ``sg13g2_decap_4`` before detailed
  routing, for the Activ and GatPoly densities, and leaves the gaps narrower than a decap for the diodes.
- ``flow/eco.tcl`` repairs the routed chip on OpenRCX wires and routes again every net whose pins or cells changed,
  and every net on an SRAM or pad pin.
- Each ``scan_out`` pad is driven through an AND gate with ``test_mode``. Timed from the clock pin, ``scan_out`` in
  ``func`` had 8.333 ns for the tree, the last flop and the 4.4 ns pad and missed by 1.81 ns in R3.
- Rows end a micron short of the keep-out, because a cell's NWell reaches 0.16 um past its outline. The project's
  keep-out check found 67 NWell shapes inside the corner of R1's GDS.
- The accumulator's fraction banks are packed arrays, so that synthesis keeps them as registers. As unpacked arrays
  without a reset they were read as a memory that Yosys widened to two rows of 160 bits, and the flop names then
  pointed at other bins than the RTL's, which failed sign-off's ``rtl`` check on 30 registers.

Floorplan
---------

R3 kept R1's floorplan. At global route its worst path ended at ``u_freq_est.est_res`` (-3.40 ns), as in R1, where
it runs from ``wait_bin_reg`` through a net that passes the ``ana_phase_mem`` row. In the R1 layout, with extracted
wires, that net carried 218 fF from an ``sg13g2_o21ai_1`` (2.50 ns)::

     2    0.218    3.227    2.504    8.637 ^ _159113_/Y (sg13g2_o21ai_1)
     ...
                                    -2.902   slack (VIOLATED)

and the repair could not buffer it (``RSZ-0075 makeBufferedNet failed for driver _159113_/Y``), because the
straight line between its pins crosses the macro. R4 faces every unit onto all of its memories across one channel:
``hist_mem`` moved from row 1 to the east slot of row 2 beside ``fft_buf0``, ``ola_mem1`` moved to row 1 beside
``ola_mem0``, and ``ana_phase_mem`` turned up to channel 3, where ``freq_est`` lies.

=================================  =======================  =====================
Figure, slow corner, global route  R3 (R1's floorplan)      R4
=================================  =======================  =====================
Setup WNS before repair            -3.40 ns                 -2.66 ns
Setup TNS before repair            -406.1 ns                -442.7 ns
Hold WNS before repair             -0.88 ns                 -0.20 ns
Setup WNS after repair             -1.81 ns (``scan_out``)  -0.12 ns
Setup TNS after repair             -11.28 ns                -0.42 ns
Hold WNS after repair              -0.31 ns (200 passes)    +0.05 ns (61 buffers)
Overflow                           0                        0
=================================  =======================  =====================

R3 was stopped in detailed routing once R4's global route had these figures.

R4 end to end
-------------

R4 ran ``scripts/make_signoff.sh`` in a fresh clone of commit 0cad576 (the floorplan change on top of 640928b). Its
first try stopped in placement when it was restarted for the ``scan_out`` gate, and fixes to the Makefile's stage
stamps (c327290), the ECO (0a52e0e) and the fill (``flow/fill.py`` of the commit after ee4baf7) were merged into the
clone before the stages that use them ran. The flow's layout files at each stage are those of the landed commit,
except ``flow/eco.tcl``, whose later changes did not help (below).

================  ==========  ===================================================
Stage             Time        Result
================  ==========  ===================================================
synth             152 s       50,893 logic cells, 99,689 with ABC buffers
floorplan         22 s        core 1893.60 x 1893.78 um, die 2658 um
place             357 s       setup +0.048 ns on ideal clocks
cts               535 s       setup +0.180 ns after repair; shift hold +0.10 ns
route             4,498 s     global route 7.5 min with repair, detailed route 30 min, three antenna rounds
eco               440 s       failed (DRT-1010), see below
gds               834 s       seal ring, kit metal fill, ``flow/fill.py``
signoff           see below   the full run, ``signoff_full``
================  ==========  ===================================================

Detailed routing went from 18,198 violations after the first pass to 0. The antenna repair added 203 diodes after
global route and 12 after detailed routing, and each round routed clean again. Utilization at the end is 62%
(2.234 mm2 of cells and SRAMs, decaps and fillers not counted).

ECO
---

``flow/eco.tcl`` extracted R4 with OpenRCX and read setup -0.38 ns, TNS -0.80 ns and hold -0.10 ns. Its repair
reached setup +0.101 ns and hold +0.040 ns with 14 buffers, 3 resized cells and 8 hold buffers. Routing the changed
nets then failed twice:

- ``[ERROR DRT-1010] Unsupported non-orthogonal wire ... on net clock_leaf_net_4521698``. Clock nets were left out of
  the comparison of nets before and after repair, so this one kept wires to a moved pin. Fixed in 98e4022.
- With that fixed, and with decaps removed only within 10 um of new cells, the router reported 117,183 violations
  after its first pass, as it had on R1's database, and was stopped. The cause is not found.

The sign-off run below is therefore on the routed database without the ECO, and the ECO stays open.

A later study on R4's database found the cause. OpenRCX rewrites every net's wire into long multi-point paths when
it extracts, and the router reads such a path back wrongly: a bend into a truncated end (an off-track SRAM pin)
becomes a diagonal segment (DRT-1010), and Metal2 segments are lost, so the nets come back broken and are rerouted
on other layers. The full first pass had 441,540 violations (117,183 was the count at 30%), with Metal2 wire down
from 817,666 um to 625,547 um. Rerouting every net on an SRAM or pad pin only hid DRT-1010. With each wire kept
aside during extraction and put back unchanged, the same repair rerouted 148 nets and the first pass had 967
violations, then 185, 150 and 0. The extraction now also matches sign-off's (setup -1.135 ns, TNS -7.650 ns, hold
-0.055 ns slow and -0.082 ns fast on R4, exactly sign-off's figures).

Sign-off
--------

The full run (``signoff run signoff/lowick_chip.toml -D work=build/flow``) in R4:

- Passed: lock, design, placement, size, structure, antenna, bench, parasitics, corners, grid, equiv, constrained,
  exceptions, crossings, coverage, macros, gatesim, power, mutants (26 of 30, control 14 of 20), rtl, ir (0.40% on VDD,
  0.24% on VSS), sdc (every port budget, read from the clock pin), drc (main and density decks) and lvs (26 of 26).
- Open, each in ``signoff/pending``: slack (below), electrical (256 slew and 8 capacitance pins over at slow), clocks
  (clock slew 269.2 ps at typical on 53 pins), routing (``top_layer``, a ``tool:`` row: the bond pads count as nets on
  TopMetal2).
- The first run also failed on the pending rows that R4 closed (shift recovery and ``tdm_dout``, port budgets, port
  skew, the three density rules) and on ``record``, since ``runs/signoff.csv`` did not exist yet. The rows were
  removed and the run was repeated with ``--record`` on the same database (``signoff_r4.txt``), which ends
  ``SIGNOFF OPEN lowick_chip (not signed off): 25 passed; open: routing, slack, clocks, electrical`` and wrote the
  figures of ``signoff.csv`` (power 56.2 mW at the typical corner with the workload's activity).

The worst setup path is the history writer's sample selection, which now sits in channel 2 beside ``hist_mem`` while
its data comes from ``tdm_rx`` in the south::

    11  220.2640    1.3863    1.2658    4.5312 ^ u_core.u_hist_ctrl.write_stream[3]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)
     5  281.5719    1.7731    1.4813    8.5401 ^ place18401/X (sg13g2_buf_1)
     1  182.8163    2.5349    2.7867   11.3267 v _166906_/Y (sg13g2_nand3_1)
                                       -1.1350   slack (VIOLATED)

The hold misses lie on ``ola_mem0``'s data input and inside the overlap-add engine, and the shift miss runs from
``scan_en`` to the falling-edge TDM flops. All of them are what the ECO repaired in memory.

The project's checks on R4: floorplan on the final database 10 of 10 (after the check learned to pass delay cells on
the scan enable and to allow 12 points of utilization there), four-state reset pass, scan shift 4 of 4 chains, keep-out
empty on 57 layers, current density worst at 4.2% of the limit (Metal4), pin map pass. The clock report fails: the
SRAM leads after routing are 0.518 to 0.803 ns, and three lie above the 0.7 ns end of its window (ana_phase_mem and
syn_phase_mem 0.747 ns, ola_mem1 0.803 ns). ``clk`` reaches its registers from 1.949 to 4.051 ns (mean 3.292 ns).


==================================  ========================  ========================
Figure                              R1                        R4
==================================  ========================  ========================
Setup WNS, slow, func               -3.433 ns, 354 ends       -1.135 ns, 22 ends
Setup TNS, slow, func               -349.2 ns                 -7.65 ns
Hold WNS, slow / typical / fast     -0.224 / -0.099 / -0.086  -0.055 / -0.026 / -0.082
Shift setup / recovery / tdm_dout   -1.89 / -2.96 / -3.45 ns  -0.145 ns / met / met
Port budgets (sdc)                  6 items fail              pass
Port skew                           0.599 ns against 0.5      pass
Clock slew at typical               421.6 ps, 198 pins        269.2 ps, 53 pins
Slew / capacitance pins over, slow  269 / 9                   256 / 8
RTL comparison (rtl)                30 registers differ       pass
IR drop VDD / VSS                   0.30% / 0.24%             0.40% / 0.24%
==================================  ========================  ========================

Not checked: the kit's extra DRC rules (left out in the sign-off configuration, over an hour on this die) and its
stricter antenna deck.
