Placement after the remap retiming
==================================

P2 placed the RTL with ``ITERATIONS`` at 10 and missed the placed target by a
little: WNS -0.472 ns, TNS -5.123 ns. Every failing path started at the
accumulator's registered select and ended at the synthesis phase word::

    u_core.u_remap.u_accumulator.odd_select_reg[9] -> u_core.u_remap.syn_phase_mem_din[47]
    _119638_/Y (sg13g2_nor4_1)   slew 2.037   delay 1.717   4.690
    ...
    -0.472   slack (VIOLATED)

The path ran through the accumulator's 64-entry read multiplexer, then the
16-bit phase adder, in one cycle. The multiplexer's NOR4 drove a long wire into
the phase logic.

Fix
---

The accumulator read (sum, fraction, flags and bin) is now registered before
the phase advance, which adds one cycle to the synthesis pass and none to the
loop. The frame took 780 cycles against 779 before. The same run also brought
in the scan flops, which the flow now swaps in before the grid is built.

========================  ===========  ===========
Figure                    P2           P3
========================  ===========  ===========
Setup WNS                 -0.472 ns    +0.021 ns
Setup TNS                 -5.123 ns    0
Worst path                phase word   accumulator loop
Floorplan check           9 of 9       9 of 9
Utilization, placed       55.1%        58.4%
========================  ===========  ===========

The worst path of P3 is the target accumulator's one-cycle loop (select
register, read multiplexer, 20-bit add, saturation, sum register), at 7.70 ns
against 7.73 ns required. Utilization after placement rose with the scan flops,
which are larger than plain flops. The core was sized at 53% from the
synthesized area before the swap.

Not checked: the clock tree, routing and hold, which these runs do not reach.
