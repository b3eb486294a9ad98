Third routed chip
=================

R5 is the first run with the closure inputs: the frozen outline as a figure of the flow's configuration, the one-hot
history sample select, the sign-off corners' RC scaling in every estimate, the ``scan_en`` branch for the TDM
flops, the clock sinks regrouped near their drivers, and an ECO stage that extracts as sign-off does. Its layout
stages ran from a clean checkout of 3b0c32a, and its ECO stage from 4f6698d, whose changes touch only
``flow/eco.tcl``. The machine was restarted while R5's sign-off run was going, and its database and logs were
lost with it. The figures below were read from the run's logs while it ran; R5 has no sign-off verdict, and R6
repeats it with the ECO changes that R5's figures called for (``route_r6.rst``).

Stages
------

========================  ==========  ================================================================
Stage                     Time (s)    Outcome
========================  ==========  ================================================================
synthesis                 222         99,770 cells with ABC's buffers, 53.1% of the frozen core
floorplan                 22
placement                 379         setup -0.041 ns on ideal clocks
clock tree                154         2,722 sinks in 728 groups regrouped beside their drivers;
                                      SRAM leads 0.538 to 0.597 ns before routing; 1,359 hold buffers;
                                      shift repair to setup +0.559 ns with 100 hold buffers
route                     3,849       0 overflow, 0 router violations
ECO                       1,500       see below
GDS                       634
========================  ==========  ================================================================

Correlation
-----------

In R4 each step read a different slack on the same wires. R5 repairs at global route on
layer RC scaled as sign-off scales it, and its ECO extracts with the kit's rules and cut resistances, scaled by
1.12 at slow and 0.88 at fast. On R5's routed database, before the ECO:

==========================================  ==============  ==============
Figure, slow corner, ``func``               setup WNS (ns)  setup TNS (ns)
==========================================  ==============  ==============
global route, before repair                 -1.57           -434.88
global route, after repair                  +0.04           0
ECO's extraction of the routed database     -0.401          -2.405
==========================================  ==============  ==============

Hold on the ECO's extraction read +0.026 ns at slow and +0.013 ns at fast. Global route still reads setup about
0.44 ns better than the extracted wires, so the ECO remains the stage that closes setup.

ECO
---

The rewritten ECO kept each net's wire aside while OpenRCX extracted, since the extractor rewrites wires into paths
that the router then misread (DRT-1010) and lost segments from: that, not the number of nets, was the cause of R4's
117,183 violations (``route_r4.rst``). It routed again only the nets whose pins changed. On R5 it added 22 cells,
resized 4, removed the wires of 30 nets, and detailed routing went from 361 violations after its first pass to 0.
One antenna round added 9 diodes. After the ECO its extraction read setup +0.114 ns and hold +0.095 ns at slow,
and setup +5.095 ns and hold +0.050 ns at fast.

Slew misses left after the ECO:

- ``o21ai_1`` outputs of the BIST compare (``_181039_`` and others) with 3.79 ns edges. Their Steiner trees cross the
  ``table_mem0`` row, where repair can place no buffer, so it left them alone.
- ``table_mem0`` ``A_DIN[12]`` and ``A_DIN[28]`` at 1.12 ns against the SRAM's 0.6 ns, each driven by a hold delay
  cell.
- ``BIST_ADDR`` pins of some SRAMs, a little over.

The pads' own slew and capacitance limits are listed exceptions in the sign-off configuration. R6's ECO therefore
gives each such net a buffer beside its driver after slew repair and again after hold repair, then repairs hold once
more.
