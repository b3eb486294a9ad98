Release 1.2 patches
===================

Release 1.2 adds the floor rule and the pair rule (specification, sections
Floor rule and Pair rule) to the frozen release 1.0 design. Release 1.1 had the
floor rule alone. Patch 04 gives a pair's lead to its upper bin where the target
lies in the pair's upper quarter, and patch 07 gives it to the bin with the
larger sum instead. Patch 06 is written from the model, so its vectors are
those of the tree with every patch applied. The release's RTL, bench and vectors stay as they are, so
that ``make signoff`` still rebuilds release 1.0's database, and the changes
are kept here as patches. ``make eco-tree`` copies ``rtl/``, ``tb/`` and
``tests/cases/`` to ``build/eco1/src`` and applies the patches in the order of
their numbers, with no fuzz.

.. list-table::
   :header-rows: 1

   * - Patch
     - Purpose
   * - ``01-floor-rule-rtl.patch``
     - ``freq_est`` passes magnitudes under 3 to the remap as 0 and registers
       the sign of each bin's phase. ``remap`` holds bin 0's sign for the
       stream's synthesis pass and rotates target bin 0 by 0 or half a turn.
       ``lowick_core`` joins the two. No pipeline stage, memory access or
       cycle is added.
   * - ``02-floor-rule-bench.patch``
     - The bench takes its vector folder from ``+cases=`` and gains the
       ``floor_rule`` run.
   * - ``03-floor-rule-vectors.patch``
     - Release 1.1's vectors, written by ``scripts/eco_vectors_patch.sh`` from
       the committed model. Generated; it is not edited by hand.
   * - ``04-pair-rule-rtl.patch``
     - The target accumulator also reads the lock flag of the bin above the
       one it reads for synthesis, and ``remap`` starts the phase advance of
       the lower bin of a locked pair whose target lies in the pair's upper
       quarter from the stored phase of the bin above. No pipeline stage,
       memory access or cycle is added.
   * - ``05-pair-rule-bench.patch``
     - The bench gains the ``pair_rule`` run (the scenario's vectors at the
       ports) and the ``centred_tones`` run (three tones on bin centres, each
       output frequency within 20 Hz).
   * - ``06-pair-rule-vectors.patch``
     - Release 1.2's vectors, written by ``scripts/eco_vectors_patch.sh``.
       Generated; it is not edited by hand.
   * - ``07-pair-lead-rtl.patch``
     - The pair follows its stronger bin. While the accumulator reads the
       bin above, ``remap`` compares its sum with the registered sum of the
       bin below and registers the lead; the bin below moves to an advance
       register, so the phase advance follows the read by two steps. The
       read of the lock flag of the bin above from patch 04 is removed. One
       register stage of 35 bits and a 20-bit compare are added, and the
       stream frame takes 781 cycles.
   * - ``08-pair-lead-bench.patch``
     - The bench gains the ``weak_tones`` run (tones of 60 and 80 LSB within
       3 Hz of the centres of bins 6, 10 and 22, each output frequency within
       20 Hz), and the tone runs share one task.

``eco/design.json`` describes the patched copy for sign-off's configuration
``signoff/lowick_chip-eco1.toml``. ``eco/antenna_pins.txt`` lists the input
pins that the ECO's layout stage gives a diode.
