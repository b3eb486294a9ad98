Release 1.2: the pair rule, R14's release build and the ECO E7
==============================================================

Release 1.1 (E6) carried a fault of the specified pair rule, listed as review F7 and as the model's one expected
miss: a tone on a bin centre left off frequency through an identity table. Release 1.2 mends the rule and lays out
the floor rule and the pair rule together as one ECO on release 1.0's final database.

The fault and the rule
----------------------

The estimate of a tone on a bin centre moves by about a hundredth of a bin between the stream's frames. For a
9,000 Hz tone at amplitude 3,000 (bin 36), ``tgt`` of source bin 36 was 36,854, 36,864 or 36,874. At 36,854 the
source bin splits 7 onto bin 35 and 741 onto bin 36, bin 35 wins because it holds nothing yet, and the rule
``L[b1] = w0`` locked bin 36, the tone's own bin, half a turn from bin 35. Over four consecutive stream frames the
flags went ``L[36] = 0``, ``L[37] = 1``, both, neither, so the tone's phase jumped from frame to frame. In the model
release 1.1 moved 5,000 Hz at 6,000 (from 0.7 rad) to 4,874 Hz, 9,000 Hz at 3,000 to 8,874 Hz and 15,000 Hz at 300
to 14,871 Hz; every output sample is bit-exact with the specified arithmetic, so the RTL carried the same error.

Release 1.2 lets the pair follow its upper bin where the lower bin holds a target in the pair's upper quarter
(``fr >= 768``): that lower bin starts from the stored phase of the bin above, half a turn on, and the upper bin,
locked above it as before, then advances from its own phase by the estimate. The first form stored a flag per bin
in the accumulator and led from the middle of the pair (``fr >= 512``). The middle failed the model's fade check,
unchanged, by 11% in one block after a memory clear, because tones between bins changed their start-up output; the
upper quarter keeps every other model check as it was. The stored flag needed 64 new flops and a new read; the form
of record takes ``L[b+1]`` from a second read of the accumulator's flags in the cycle that reads bin ``b``, and the
phase of the bin above from the current phase word, or for the word's last bin from the memory's output register,
which already holds the next word in that cycle. It adds one register, ``above_locked_reg``.

==============================================  ===========  ===========  ===========
Model check                                     Release 1.0  Release 1.1  Release 1.2
==============================================  ===========  ===========  ===========
5,000 Hz at 6,000, 0.7 rad (Hz)                 4,882.0      4,873.8      5,000.0
9,000 Hz at 3,000 (Hz)                          8,836.6      8,873.8      9,000.0
15,000 Hz at 300 (Hz)                           14,870.5     14,870.5     14,999.6
135 tones within 0.2 bins of 5 centres, worst   not run      131.4 Hz     4.8 Hz
==============================================  ===========  ===========  ===========

The review (P1 to P7 in ``doc/design_review.rst``) found no fault of the rule or the RTL; it compared the patched
``remap`` with the model's ``U``, ``L`` and ``R'`` on every bin of 1,320 stream frames. Its test gaps and wording
were closed before the layout.

Bench
-----

``make eco-bench`` on the patched copy (patches 01 to 06): 11 of 11 runs pass, frame 780 cycles, hop 13,094, the
same as release 1.1. The two new runs, on release 1.1's RTL and on release 1.2's:

===================  ==============================================  =========================================
Run                  Release 1.1's RTL                               Release 1.2's RTL
===================  ==============================================  =========================================
``pair_rule``        fail, 349 mismatches in 96 events               pass
``centred_tones``    fail: 4,876.4, 8,893.6 and 14,906.6 Hz out      pass: 5,000.0, 9,000.0 and 14,999.9 Hz out
===================  ==============================================  =========================================

``centred_tones`` takes the Hann-weighted peak of each stream's output over events 224 to 287 (64 samples), which
ends the run after 290 frames (10.5 s of wall time on this machine).

The function part of the ECO's sign-off (``signoff run signoff/lowick_chip-eco1.toml --only
lock,design,bench,mutants,coverage``, at 86464ac, 603 s) passed: mutants 26 of 30 overall and 14 of 20 in control
logic (86.7% and 70.0%, the bars with no margin, as in both earlier releases), every survivor in release 1.0's logic
(the FFT buffer wrappers, the scheduler, the ring and the configuration registers); coverage 98.58% of lines and
97.77% of branches.

R14: release 1.0's layout rebuilt
---------------------------------

The machine's build cache was empty at the start of this work, so release 1.0's database was rebuilt from a clean
clone of 4fe8818 by the flow's stages (``make synth floorplan place cts route eco gds`` with ``THREADS=8``, the
layout part of ``make signoff``), from 12:36 to 14:53 UTC, 8,205 s in all.

=========  ========  ============================================================
Stage      Time (s)  Outcome
=========  ========  ============================================================
synthesis  357
floorplan  26
placement  489
clock      426
route      3,090     ``5_route.odb`` 098ca644bac8c5e268eccfd5bf8fab78, R10's
ECO        3,048
GDS        769       ``6_final.odb`` 4e3fd01efa151c0e431fb066777ff7d0, R10's
=========  ========  ============================================================

The release's sign-off on it (``signoff run signoff/lowick_chip.toml``, 2,236 s, beside E7's route step) ended
**SIGNOFF OPEN with 28 passed**, open only ``routing`` (the ``tool:`` row), and ``record`` passed 17 of 17: setup
+0.227 ns, hold +0.020 ns, 60.207 mW, as in R10 to R13. The project's checks were not run on R14, since its
database is R10's.

E7: ``make eco1`` with both rules on R14's final database
---------------------------------------------------------

E7 ran ``make eco1 THREADS=8`` in the main checkout with ``FLOW_WORK`` set to R14's flow folder. Three starts
stopped before the layout was complete, and each stop led to a change of the ECO's scripts or lists:

- The patch step stopped in 14 s: the release's flops ``u_core.u_remap.rot_phase[i]``, which synthesis named after
  the remap's output, are ``rot_phase_reg[i]`` in the patched netlist, since patch 01 puts a multiplexer behind them.
  In release 1.1 their D cones were the release's, so the functional match paired them; the pair rule changes
  those cones, so nothing did. ``flow/eco1_patch.py`` now pairs a register left over after the functional match with
  the release register whose name lacks its ``_reg``, where cell, clock and reset are the same (16 registers).
- The patch step then failed its SAT proofs for the cordic entry registers and ``above_locked_reg``, with and
  without don't-care stand-ins (717 s). Of the 152 stand-ins without don't-cares, 8 were equal to the nets they
  replace on 65,536 random assignments but not on every one. A stand-in of a cone that fails its proof is now
  proved alone and never chosen again. The scan insertion then stopped on a clock neighbour (``rot_tag[3]``) that
  leads no scan element directly; a new flop's clock neighbour must now lead exactly one.
- With these, the patch step passed (896 s: 571 gates in the new cones, 587 cells added, 296 removed, 1,137 nets
  with changed pins) and the route step routed clean (2,086 s; the fixed route 2,359, 774, 754, 632, 570, 531,
  508, the router's own route 577, 577, 577, 14, 0). The repair step's detailed route ended at 0, but its antenna
  round crashed inside the router's diode placement (``grt::RepairAntennas::setDiodeLoc``, signal 11) on six nets
  of 220 to 328 against the ratio of 200. The six pins join ``eco/antenna_pins.txt``, so that the patch gives them
  their diodes, and E7 ran again from the patch step.

The fourth start (from the patch step, with the eleven diodes) reached the repair step:

=========  ========  ==========================================================================================
Step       Time (s)  Outcome
=========  ========  ==========================================================================================
synthesis  193       the patched copy (first start; kept since)
patch      989       571 gates in the new cones, 593 cells added (11 diodes), 296 removed, 1,137 nets with
                     changed pins; every new cone proved equal to the patched netlist by SAT; seven new flops on
                     chains 2 and 3
place      13        new cells only (``runs/eco1_placed.png``): the cones of the phase advance form one cluster
                     beside ``syn_phase_mem``
route      1,865     the fixed route 2,348, 780, 752, 576, 539, 508, 469; the router's own route 540, 540, 540,
                     72, 0; the antenna check 1 net (``u_core.rot_tag[0]`` at ``eco1_2/A``, Metal3 304.1)
repair     736       stopped: setup at slow was -1.870 ns before it (TNS -37.747 ns, worst endpoint
                     ``syn_phase_mem_din[46]``, the phase word), and repair_timing brought it to +0.110 ns with 19
                     cells resized; the step reported 62 cells added, 17 resized and 79 nets rerouted, its
                     detailed route ended at 0 (798, 207, 189, 0), and its antenna round crashed again (2 nets,
                     signal 11 in ``setDiodeLoc``)
=========  ========  ==========================================================================================

A fresh OpenROAD session on the route step's database (``global_route``, ``check_antennas``, ``repair_antennas``)
repaired the route step's one violation without a crash. A second session that also removed the 1,898 decaps within
10 um of the new cells inside an incremental global route and put decaps back, as the repair step does, repaired it
without a crash too. The crash therefore depends on something else that the repair step's session does before its
antenna round (its timing repair, the detailed placement with the old cells locked, or its detailed route); the
trigger was not found. Both scratch sessions were not committed.

What failed or was not done
---------------------------

- Release 1.2 has no complete layout: E7 stopped in the repair step, so there is no final database, GDS, sign-off,
  hand-off view, pin map timing or power figure of release 1.2. ``make signoff`` at this commit stops at the same
  step. The layout documents (README targets, integration note, power note, pin map) keep release 1.1's figures
  from E6, which is rebuilt at commit 4fe8818.
- The ECO misses its own size goal before sign-off could count it: 593 cells added by the patch and 62 by the
  repair step against the plan's 600. The no-don't-care copy of the cones (571 gates) is the bulk; the don't-care
  stand-ins that kept release 1.1's patch at 135 cells did not prove for the phase cones in 8 rounds.
- The phase path of the pair rule missed setup by 1.870 ns at slow after routing (review P7 estimated +3.87 ns
  from a synthesis of ``remap`` alone without placement). The repair step closed it by resizing, so it is not a
  fault of the rule, but it is the path to watch.
- Release 1.2's mutants, coverage, gate-level simulation and equivalence run only in the ECO's sign-off, which did
  not run.
