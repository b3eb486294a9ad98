Release 1.1 patches
===================

Release 1.1 adds the floor rule (specification, section Floor rule) to the
frozen release 1.0 design. The release's RTL, bench and vectors stay as they
are, so that ``make signoff`` still rebuilds release 1.0's database, and the
change is kept here as patches. ``make eco-tree`` copies ``rtl/``, ``tb/`` and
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

``eco/design.json`` describes the patched copy for sign-off's configuration
``signoff/lowick_chip-eco1.toml``. ``eco/antenna_pins.txt`` lists the input
pins that the ECO's layout stage gives a diode.
