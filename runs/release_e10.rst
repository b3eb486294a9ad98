Release 1.2: E10, the pair's lead by the larger sum laid out
=============================================================

Through an identity table, weak tones near a bin centre still left off frequency in E8's release 1.2: 1,497, 2,502
and 5,497 Hz at 60 LSB and 1,497 Hz at 80 LSB came out at 1,451.9, 2,431.9, 5,459.3 and 1,449.8 Hz at the ports. At
these levels a tone's estimate moves by up to half a bin between frames, and where its target fell in the lower three
quarters of the pair below the tone's own bin, the lower bin, which held 3 to 8 against the tone's 14 to 21 and whose
stored phase had not followed the tone, still led the pair. The pair now follows the bin whose sum is the larger
(specification, section Pair rule). The model, the vectors, eco/07 and eco/08 changed at 3f7e99e, 7156765 and
4673807; E10 lays the change out as one ECO on release 1.0's final database, with the size goals set before the
ECO's first run.

Function
--------

===============================================  ===========================  ===========================
At the ports, ``weak_tones`` run                 E8's release 1.2             E10's release 1.2
===============================================  ===========================  ===========================
1,497 Hz at 60 LSB                               1,451.9 Hz (-45.1)           1,491.2 Hz (-5.8)
2,502 Hz at 60 LSB                               2,431.9 Hz (-70.1)           2,501.5 Hz (-0.5)
5,497 Hz at 60 LSB                               5,459.3 Hz (-37.7)           5,495.6 Hz (-1.4)
1,497 Hz at 80 LSB                               1,449.8 Hz (-47.2)           1,495.5 Hz (-1.5)
===============================================  ===========================  ===========================

The E8 column is the new bench run on the RTL of E8 (patches 01 to 06 before this change, with eco/08), which fails
with four errors, as the model of that rule predicts. The model check ``test_weak_tones_near_centre_keep_frequency``
fails on the previous model (193 Hz off at 14,500 Hz, 60 LSB) and passes now. The model's 20 checks pass with
release 1.2's vectors, and the patched bench's 12 runs pass, bit-exact where they compare, with a frame of 781 cycles
and a busiest hop of 13,110 (``make eco-bench``). The review of the change is P8 to P12 in the design review.

Three layout attempts
---------------------

All three ran ``make eco1 THREADS=8`` (``scripts/eco1.sh``) in the main checkout with ``FLOW_WORK`` set to R14's flow
folder, whose final database is R10's byte for byte, and differ only in eco/07.

E10a, at 3f7e99e. eco/07 held each accumulator read in a new register and compared the live read of the bin above
with it. The patch step stopped after 72 minutes. ABC had folded the 64-way sum multiplexer into that compare, so no
net of the compare's cone equalled a release net and the cone would have been copied down to the accumulator's
registers (1,264 of 2,217 new gates, over the patch's limit of 600). The new hold registers also took the tops of the
flag multiplexers with them, since the release's read registers lost their loads.

E10b, at 4673807. eco/07 kept the release's read registers, copied them into a second register for the phase advance
and compared the two registered sums in the advance itself, selecting between two advanced starts. The patch step took
15 minutes (697 cells added, 321 removed, 1,152 nets with changed pins) and the route step 39 minutes with 0 router
violations. The repair step's first extraction read setup at slow of -6.863 ns (TNS -391.6 ns), and its
``repair_timing`` stopped at -2.596 ns by its own estimate after 119 resizes. A placement estimate of the routed patch
shows why: synthesis placed the compare in front of the phase adder, behind a select of fanout 26.

::

     4    0.069    0.446    0.628    4.620 ^ u_core.u_remap.advance_sum_reg[19]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
     ...                                       (the 20-bit compare, 7 gates)
    26    0.124    1.224    1.449    9.982 v eco1_51/Y (sg13g2_nand2_1)
     ...                                       (the 16-bit phase adder, 22 gates)
     1    0.028    0.425    0.552   16.972 ^ eco1_487/Y (sg13g2_a21oi_1)
                                    -5.369   slack (VIOLATED)

The run was stopped in the repair step's second detailed route. A version that registered the compare of two
registered sums before the advance (frame 782) failed every bench run and was not laid out.

E11, at 9664485. eco/07 decides the lead while the accumulator reads the bin above, from its live lock flag and sum
against the registered sum of the bin below, and registers it, so the phase adder starts from registers as in E8. The
read sum carries a keep attribute. The patch step stopped after 41 minutes with 1,790 new gates against its limit of
700, 1,264 of them again the copy of the read multiplexer in the lead register's cone. The keep attribute gave the
patched netlist a ``read_sum`` net, and the release's tree output (``_066909_`` for bit 0, driven by ``_148638_``,
which the final database still holds) is a stand-in candidate, yet the compare's cone does not pass through that
net: ABC copies the multiplexer's logic into the compare's fan-in. The care stand-ins for that register failed their
proofs in all eight rounds.

What the runs leave
-------------------

No layout of the current patches exists, so release 1.2 with the lead by the larger sum has no sign-off, no size
figures against the goals and no project checks yet. The two working forms are known from these runs:

* a lead register fed from the live read, whose cone the patch step cannot take from the release database as it
  stands (E10a, E11); the patch step would need the read registers' data nets as fixed cut points of the patched
  netlist, or synthesis would have to leave the compare's fan-in at the read net;
* a compare of two registered sums inside the advance (E10b), which routes but misses setup at slow unless the
  compare stays beside the adder rather than in front of it.

``make signoff`` was not run. The release's own layout and sign-off stand as in R14 and E8.

=============================  =========  =====================================================================
Step (E11, 8 threads)          Time (s)   Outcome
=============================  =========  =====================================================================
synth                          177        the patched copy, 781-cycle frame
patch                          2,471      stopped: 1,790 new gates over ``ECO1_MAX_GATES`` = 700
=============================  =========  =====================================================================

