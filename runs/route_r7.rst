Release run R7
==============

R7 is ``scripts/make_signoff.sh`` (``make signoff``) from a clean checkout of commit 956d7e6 on 8 threads, with
the pending rows cut to R6b's misses and R6b's figures in ``runs/signoff.csv``. Its layout is R6's, and its ECO is
R6b's: the final DEF is byte for byte R6b's, and KLayout's layout comparison finds the final GDS geometrically
identical to R6b's. The routed picture is ``route_r7.png``.

The driver script was stopped by mistake during detailed routing, together with R8's. The route stage itself ran
on to its end, and the driver was started again in the same checkout, where make found synthesis to routing up to
date and went on with the ECO. The shorter times of those stages in the second half of the log are make's checks,
and the route time below is taken from the files the stage wrote.

Stage times
-----------

=================  ========  =============================================================================
Stage              Time (s)  Outcome
=================  ========  =============================================================================
synthesis          203       99,798 cells with ABC's buffers, 51,028 logic cells
floorplan          17
placement          288
clock tree         237       2,722 far sinks regrouped in 728 groups, shift repair
route              3,275     global route setup +0.04 ns and hold +0.07 ns after repair, 0 overflow;
                             detailed route 0 violations
ECO                3,284     two passes, as R6b: 84 cells added, setup +0.227 ns and hold +0.096 ns at
                             slow, hold +0.076 ns at fast on its own extraction, no repairable slow net
GDS                874       seal ring, kit fill and own fill
sign-off           2,086     SIGNOFF OPEN, 29 checks passed
own checks         366       all pass but the clock report
=================  ========  =============================================================================

R8 ran on the same machine for most of this time, so the times are longer than R6's.

Sign-off
--------

SIGNOFF OPEN: 29 checks passed, ``routing`` is open on its ``top_layer`` item, and ``frozen``, ``rebuilt``,
``levels`` and ``faults`` have nothing to judge. The ``record`` check compared 17 figures with R6b's in
``runs/signoff.csv`` and passed. The only figure that differs from R6b's report is the bench's simulation time.

::

    SIGNOFF OPEN lowick_chip (not signed off): 29 passed; open: routing; not applicable: frozen, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Item
     - R7
   * - setup in ``func`` and ``bist``, slow, typical, fast
     - +0.227, +3.379, +5.096 ns
   * - hold in ``func``, slow, typical, fast
     - +0.096, +0.093, +0.076 ns
   * - setup and hold in ``shift`` at slow
     - +3.774 ns (``scan_en`` to the TDM flops), +0.096 ns
   * - hold in ``shift`` at fast
     - +0.020 ns (``u_ring_if.ring_ready`` into ``u_cfg_regs``'s synchronizer)
   * - slew, capacitance, fanout
     - no pin over in any mode at any corner; fanout 8 at most
   * - clock slew at typical
     - 95.9 ps worst of 7,749 clock pins
   * - power, IR drop
     - 60.21 mW; 0.377% on ``VDD``, 0.247% on ``VSS``
   * - DRC, LVS, antennas
     - clean
   * - ``routing``
     - ``top_layer``: the 28 bond pads on TopMetal2 counted as nets (``tool:`` row)

Sign-off's notes on ``routing`` say that the router's checker skips some ``LEF58_ENCLOSURE`` rules and that nets
with a non-default rule were held to the LEF's spacing. The kit's DRC deck, which sign-off also runs, found
nothing.

Own checks
----------

Floorplan, four-state reset, scan shift (chains of 1,937, 1,937, 1,937 and 1,936 flops), keep-out, current density
and pin map pass. The clock report fails. As R7 ran it (956d7e6), the report counted the SRAM clock pins among the
registers, because the SRAM Liberty views do not mark their cells as macros, and gave a register skew of 1.914 ns
from ``ola_mem1``'s clock pin at 1.687 ns. The corrected script (e911f22) was run again on R7's final database:

::

    clock      registers    min_ns   mean_ns    max_ns   skew_ns sta_skew_ns   sram_pins
    clk             6777     2.137     2.945     3.600     1.463     1.768          11
    tdm_bclk         802     1.832     2.214     2.712     0.880     0.943           0
    ring_clk         168     1.447     1.466     1.493     0.046     0.321           0
    clk insertion 3.600 ns against at most 3.0 ns, skew 1.463 ns against at most 1.0 ns

The nine SRAM leads lie between 0.410 ns (``fft_buf0``) and 0.676 ns (``ola_mem1``), inside the window.

After the run
-------------

On R7's final database, at the commit of this record's scripts:

- ``make pinmap-timing`` (140 s) rewrote the pin map's I/O timing. Every budget and bound is met at both corners
  in ``func`` and ``shift``.
- ``make power-report`` gave the power note's figures and the drop maps ``power_r7_vdd_drop.png`` and
  ``power_r7_vss_drop.png``, equal to R6b's.
- ``make handoff`` built the 13 views and read each back in 223 s. Its negative cases (a cut SPEF and a truncated
  LEF) failed as they must.

Checks beyond sign-off
----------------------

Both ran on R6b's GDS, which is geometrically identical to R7's.

- ``make antenna-strict`` (1,895 s) found 44 markers on 10 gate points: 8 lie inside SRAM macros
  (``ola_mem1``, ``table_mem0`` and ``fft_buf1``, cumulative ratios 202.9 to 251.7), on gates inside the macros'
  layouts, and 2 on the input of ``hold23774`` (``sg13g2_dlygate4sd3_1``, ratio 202.6). The kit's deck, which
  sign-off runs, passes them, and the strict copy differs from it only in counting a diode on the net it sits on.
  Which SRAM pin nets the eight points belong to was not traced. They are listed and not repaired. The first attempt failed with no report, because KLayout saved the report
  relative to the GDS's folder; the script now takes absolute paths.
- ``make drc-extra`` (the kit's full deck with its extra rules, ``--no_density``, 3 processes) took 12,208 s, of
  which the ``sg13g2_maximal`` run set took 12,201 s. The kit's runner exits non-zero on any marker, and the
  script stopped there before its summary, so the summary below is the script's own parser run by hand on the
  run's merged report database. The script now prints its summary before it fails, and counts the merged
  database alone.

  ::

      drc_extra: 8501 markers in 1 report databases
        M2.c1                    4
        Pad.d1R                  4
        Pad.fR_M2                453
        Pad.fR_M3                52
        Pad.fR_M4                52
        Pad.fR_M5                52
        Pad.fR_TM1               52
        Pad.fR_TM2               88
        Pad.kR                   576
        metal1_pin_Offgrid       7168

  ``M2.c1`` (Metal2 end-cap enclosure of Via1) lies inside the kit's ``RM_IHPSG13_2P_ROWDEC6`` cell of the two
  2-port SRAMs, and ``Pad.d1R`` and ``Pad.kR`` (recommended pad to Activ space, TopVia2 under the pad) inside the
  kit's bond pad cells. ``Pad.fR`` is the recommended 7.0 um exit length of the wires at the pads, in the top
  cell. The 7,168 ``metal1_pin_Offgrid`` markers come in groups of 144 at the SRAM positions, and the top cell
  holds no Metal1 pin shape of its own. The SRAMs are placed on the 5 nm grid (the 256 x 64 SRAM at (1489.92,
  1799.28) um), and a marker at (1969.471, 1833.48) um lies at (479.551, 34.2) um inside that macro, so the
  off-grid pin shapes are the kit's SRAM layouts' own. None of these was repaired; each is listed here, and the kit's own deck in sign-off is clean.

Repeat at the release scripts
-----------------------------

R9 repeated ``make signoff`` from a clean checkout of 7544e3a, which carries the report-script fixes made after
R7 (the drop map's labels, the strict antenna deck's paths, the clock report's SRAM filter). Synthesis took 251 s,
placement 384 s, the clock tree 381 s and routing 3,796 s, and its routed database before the ECO is byte for byte R7's (``5_3_route_before_eco.odb``, same
MD5). Its ECO (3,594 s) ended at setup +0.227 ns and hold +0.096 ns at slow and hold +0.076 ns at fast on its own
extraction, as R7's, and its final routed database ``5_route.odb`` also has R7's MD5. Its GDS and sign-off run were still going when work stopped, so R9 has no verdict of its
own.
