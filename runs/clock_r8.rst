Clock tree trial R8
===================

R8 tried to bring the ``clk`` tree to its own targets (insertion at most 3.0 ns, register skew at most 1.0 ns at
the slow corner). It ran ``make signoff`` from a clean checkout of commit 77ce173, which is R7's commit with a
changed ``flow/post_cts.tcl``, and was stopped at the start of its ECO once the routed tree had been measured. The
change is not merged, and R7 stays the release run.

Cause
-----

The routed R6b tree, read with ``report_checks -format full_clock_expanded`` at the tree stage, showed three causes:

- The clock pad drove about 1.2 mm of wire to the two tree roots, which they saw with a 1.0 ns edge, so about
  1 ns passed before the first tree level.
- The tree builder times the free tree and each gated tree on its own and never balances them against each
  other (``CTS-0036 inserted 0 delay buffers``). At the tree stage the mean arrival was 2.99 ns for
  ``core_clk_regs``, 3.30 ns for ``cordic_clock``, 3.99 ns for ``ana_phase_mem.clk_regs`` and 4.37 ns for
  ``fft_buf0.clk_regs``.
- Within each tree the arrivals spread by 0.7 to 1.0 ns, because some branch and leaf buffers were legalized
  hundreds of microns from their branch (``clkbuf_5_14_0`` at (1375, 847) drives ``clkbuf_leaf_38`` at (401, 1198)).

Change
------

R8's ``post_cts.tcl`` added a ``sg13g2_buf_8`` beside the clock pad with ``sg13g2_buf_16`` repeaters every 400 um
to the roots, a ``sg13g2_buf_16`` beside each clock gate for its far loads, ``repair_clock_nets -max_wire_length
400`` after the leaf grouping, and ``sg13g2_buf_2`` delay at the root of each ``clk`` tree whose latest register was
more than 0.1 ns ahead of the latest of any tree. Each round of SRAM and tree delay buffers was legalized before it
was measured. The third cause was left as it was.

Results
-------

At the tree stage, on R6's placement with placement parasitics (own measurement, SRAM pins left out):

.. list-table::
   :header-rows: 1

   * - Tree
     - Insertion (ns)
     - Register skew (ns)
     - SRAM leads (ns)
   * - R6's settings
     - 4.969
     - 2.276
     - 0.535 to 0.591
   * - R8's change
     - 4.365
     - 0.981
     - 0.395 to 0.584

After routing, before the ECO, ``scripts/clock_report.tcl`` on sign-off's extraction at the slow corner:

.. list-table::
   :header-rows: 1

   * - Run
     - Insertion (ns)
     - Register skew (ns)
     - SRAM leads (ns)
     - Setup at slow, worst hold before the ECO (ns)
   * - R7 (final database; timing before its ECO)
     - 3.600
     - 1.463
     - 0.410 to 0.676
     - -0.401, +0.013
   * - R8 (routed, before the ECO)
     - 4.201
     - 1.111
     - 0.251 (``fft_buf1``, out of window) to 0.591
     - -0.468, -0.079

The balance cut the skew by 0.35 ns but made every tree as late as the latest one, so the insertion grew by
0.6 ns. Routing took away less of the tree stage's estimate than in R6, and ``fft_buf1``'s lead fell below the
window because the SRAM sits behind the gated tree whose root was delayed while its registers were not. Neither
target was met, and a third one broke, so the change was dropped.

What would meet both targets is a tree that is shallower rather than balanced by delay: the gates and their
subtrees driven from a common trunk near the root, and the misplaced branch buffers of the third cause placed
again. That is not built. The clock report's targets stay open at R7's figures.
