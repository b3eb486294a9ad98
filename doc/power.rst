Power and supply
================

The core runs from one 1.2 V supply (``VDD`` and ``VSS``) and the pad drivers from ``IOVDD`` and ``IOVSS``.
Sixteen core supply pads feed a ring on TopMetal1 and TopMetal2 around the core, a mesh of TopMetal1 and
TopMetal2 straps covers the core, Metal1 rails feed the cells, and Metal5 straps feed the SRAMs. The static
drop limit is 3% of 1.2 V (36 mV) per rail at the typical corner with the workload's activity.

Every figure below comes from run R7 and its full sign-off run (mode ``func``, corner ``typ_1p20V_25C``).
The drop maps, the pad currents and the power by unit are computed by ``scripts/power_report.py`` from the
sign-off output, and the current density by ``make check-current``.

Releases 1.1 and 1.2
--------------------

Release 1.1 (the floor rule, an ECO of 140 cells on release 1.0's layout) was measured in run E6, and release 1.2
(the floor rule and the earlier pair rule, with the upper bin leading from ``fr = 768``, an ECO of about 660 cells)
in run E8, rebuilt at commit a9f97dc, in the same way (``scripts/power_report.py``
on each run's full sign-off output). Release 1.2 with the current pair rule, the lead by the larger sum, has no finished layout yet. Their figures
differ from R7's by under 0.5%, so the tables below keep R7's.
The changes:

.. list-table:: Release 1.0 (R7, again in R10) against release 1.1 (E6) and release 1.2 (E8)
   :header-rows: 1

   * - Figure
     - R7
     - E6
     - E8
   * - Total power
     - 60.21 mW
     - 59.99 mW
     - 60.00 mW
   * - Clock, sequential, combinational
     - 35.061, 18.645, 3.482 mW
     - 35.070, 18.563, 3.345 mW
     - 35.086, 18.561, 3.349 mW
   * - SRAMs, pads
     - 2.820, 0.200 mW
     - 2.810, 0.198 mW
     - 2.810, 0.198 mW
   * - Current of each rail through its eight pads
     - 49.95 mA
     - 49.77 mA
     - 49.79 mA
   * - Worst static drop, ``VDD``
     - 4.52 mV (0.377%)
     - 4.51 mV (0.376%)
     - 4.51 mV (0.376%)
   * - Worst static drop, ``VSS``
     - 2.96 mV (0.247%)
     - 2.95 mV (0.246%)
     - 2.95 mV (0.246%)

The worst points are the same cells in every release (release 1.0's read on R12's sign-off output, whose database
has R7's bytes): ``FILLER_50_2272`` on ``VDD``, ``clkbuf_leaf_301_core_clk_regs`` on ``VSS``. ``make
check-current`` passes on E6's and E8's drop analyses. The power is taken with sign-off's own activity of each
patched design. Of release 1.1's 0.22 mW difference from R7, 0.10 mW is switching power (14.807 to 14.708 mW) and
0.12 mW internal power; which signals switch less was not traced. Release 1.2's switching power is 14.728 mW. Run
E3, release 1.1's ECO with a plain route step, gave every figure of E6's column to the digits shown.

Supply pads
-----------

Pins count counter-clockwise from the north end of the west side, as in the Package pin map. The position is the
pad's centre along its side in die coordinates (um), and the current is that of R7's drop analysis at the
bond pad.

.. list-table::
   :header-rows: 1

   * - Pin
     - Pad
     - Side
     - Position
     - Current (mA)
   * - 4
     - ``u_pad_vdd_04``
     - west
     - y = 1770
     - 10.54
   * - 5
     - ``u_pad_vss_05``
     - west
     - y = 1621
     - 12.06
   * - 9
     - ``u_pad_vdd_09``
     - west
     - y = 1025
     - 11.47
   * - 10
     - ``u_pad_vss_10``
     - west
     - y = 876
     - 12.33
   * - 21
     - ``u_pad_vdd_21``
     - south
     - x = 1472
     - 2.56
   * - 29
     - ``u_pad_vdd_29``
     - east
     - y = 727
     - 11.67
   * - 30
     - ``u_pad_vss_30``
     - east
     - y = 876
     - 13.65
   * - 37
     - ``u_pad_vdd_37``
     - east
     - y = 1919
     - 9.49
   * - 38
     - ``u_pad_vss_38``
     - east
     - y = 2068
     - 7.67
   * - 40
     - ``u_pad_vss_40``
     - north
     - x = 2217
     - 0.76
   * - 41
     - ``u_pad_vdd_41``
     - north
     - x = 2068
     - 1.32
   * - 42
     - ``u_pad_vss_42``
     - north
     - x = 1919
     - 0.01
   * - 46
     - ``u_pad_vdd_46``
     - north
     - x = 1323
     - 0.02
   * - 50
     - ``u_pad_vss_50``
     - north
     - x = 727
     - 0.05
   * - 51
     - ``u_pad_vdd_51``
     - north
     - x = 578
     - 2.90
   * - 52
     - ``u_pad_vss_52``
     - north
     - x = 429
     - 3.43

The signal pads were placed first (Package pin map, section Pad order), and the core supply pads take the
remaining slots:

- West and east: two ``VDD`` and ``VSS`` pairs each. On the west they lie level with row 2 and with
  channel 3, on the east level with channel 1 and with rows 4 and 5, so that both ends of the busy middle
  rows have a pair close by. Each ``VDD`` pad sits beside its ``VSS`` pad, which keeps the supply loop
  through the package small.
- South: the TDM interface takes ten pads and its I/O pair two, which leaves one slot. It holds ``VDD``
  (pin 21) in the spine, below the TDM units, between ``tdm_bclk`` and the outputs. There is no core
  ``VSS`` pad on the south side.
- North: only the four scan inputs and an I/O pair, so the side carries three ``VDD`` and four ``VSS``
  pads, with ``VSS`` at both ends of the side.

The eight I/O supply pads give each side's pad cells their own supply, one ``IOVDD`` and ``IOVSS`` pair per
side. They carry no core current (sign-off does not analyse them).

.. list-table::
   :header-rows: 1

   * - Pins
     - Pads
     - Side
     - Position
     - Reason
   * - 6, 8
     - ``u_pad_iovdd_06``, ``u_pad_iovss_08``
     - west
     - y = 1472, 1174
     - on both sides of ``clk`` (pin 7), so that the clock input has a quiet supply
   * - 18, 22
     - ``u_pad_iovdd_18``, ``u_pad_iovss_22``
     - south
     - x = 1025, 1621
     - ``IOVDD`` among the TDM inputs, ``IOVSS`` next to the four ``tdm_dout`` drivers, which switch together
   * - 33, 35
     - ``u_pad_iovdd_33``, ``u_pad_iovss_35``
     - east
     - y = 1323, 1621
     - in the middle of the seven 16 mA outputs of the east side
   * - 45, 47
     - ``u_pad_iovdd_45``, ``u_pad_iovss_47``
     - north
     - x = 1472, 1174
     - in the middle of the side, between the scan inputs

Grid
----

In R7 each rail carries 50.2 mA (60.21 mW at 1.2 V). The eight pads of each rail deliver 49.95 mA in the drop
analysis, which leaves out the pads' own current. The layers are sized against this current with the
technology LEF's DC limits (``DCCURRENTDENSITY``) and sheet resistances.

.. list-table::
   :header-rows: 1

   * - Layer
     - Use
     - Width, spacing, pitch (um)
     - Limit per wire
   * - TopMetal2 (horizontal), TopMetal1 (vertical)
     - core ring, 8 um from the core
     - 10, 6
     - 160 mA, 150 mA
   * - TopMetal1 (vertical), TopMetal2 (horizontal)
     - core straps, ``VDD`` at offset 20, ``VSS`` 8 um further
     - 4, 4, 60
     - 60 mA, 64 mA
   * - Metal1
     - cell rails (follow-pins), joined to TopMetal1 under every strap
     - 0.44
     - 0.44 mA
   * - Metal5 (horizontal)
     - SRAM straps, joined to the SRAM's Metal4 pins and to TopMetal1
     - 3, 3, 20, offset 4
     - 6 mA

The widths follow from the current and the drop:

- Ring. Even the whole rail's 50.2 mA in one segment would use 31% of a 10 um ring. The width is set by its
  resistance instead (1.45 mOhm per um on TopMetal2), and the two rings with their spacing and offset take
  34 um of the 60 um between the pad cells and the core. The gap between them is 6 um, since the kit's
  recommended rule TM2.bR asks 5.0 um beside a TopMetal2 line wider than 5.0 um over a run of more than 50 um,
  and the two lines run side by side round the whole core (``make check-tm2-space``). R7's figures below were
  taken with a 4 um gap, which broke that rule on the north and south sides.
- Straps. With a 60 um pitch there are 31 straps of each rail in each direction across the 1,894 um core.
  Shared evenly, the rail's current gives each about 1.6 mA, or 2.7% of a 4 um strap's limit. A TopMetal1
  strap of 4 um has 5.3 mOhm per um, so one strap fed from both ends and loaded evenly over the core drops
  1.6 mA x 5.3 mOhm/um x 1,894 um / 8, about 2.0 mV, before the crossing TopMetal2 straps share the load.
- Rails. A Metal1 rail is fed every 60 um. At R7's mean density (50.2 mA over 3.59 mm2 of core) a 60 um
  piece of row draws about 3 uA. Even ten times that drops under 0.1 mV across the 0.44 um rail
  (0.31 Ohm per um).
- SRAM straps. The busiest SRAM (``fft_buf0``) takes 0.83 mW, about 0.7 mA, and one 3 um Metal5 strap
  carries 6 mA. The pitch is 20 um because ``VDD!`` lies only in the periphery band at the pin edge and
  ``VDDARRAY!`` over the array, so that each band gets straps of both nets.

The ring reaches the pad cells only on the east and west sides. ``add_pdn_ring -connect_to_pads`` drew 24
``VDD`` and 25 ``VSS`` TopMetal2 straps from the ring into the pad ring on each of those sides, and none on
the north and south sides, where the connection would have to be vertical (TopMetal1). The north and south
pads therefore feed the core only through the supply rails of the pad cells, around the corners to the
nearest strap. This is why the seven north pads deliver only 8 mA of the 100 mA in the table above, and
three of them (pins 42, 46 and 50) almost nothing.

Power
-----

Sign-off runs the bench's workload on the final netlist with the extracted parasitics and reads the
activity of every pin (100% of 219,817 annotated). The run lasts 6.99 ms, with ``clk`` at 8.334 ns
(838,998 cycles), ``tdm_bclk`` at 244.14 ns and ``ring_clk`` at 100 ns. The datapath is busy 13,094 of the
30,000 cycles of a hop at most, as in operation.

.. list-table:: Power by group, R7
   :header-rows: 1

   * - Group
     - mW
     - Share
   * - clock network
     - 35.06
     - 58.2%
   * - registers (sequential)
     - 18.64
     - 31.0%
   * - logic (combinational)
     - 3.48
     - 5.8%
   * - SRAMs
     - 2.82
     - 4.7%
   * - pads
     - 0.20
     - 0.3%
   * - total
     - 60.21
     -

Of the total, 45.32 mW is internal, 14.81 mW switching and 0.08 mW leakage power. The clock network's share
is high because the tree runs at 120 MHz into 7,747 registers and the nine SRAMs through ``sg13g2_buf_16``
cells. By instance, the cells that sit in a unit's hierarchy add up as follows. The clock tree, the buffers and
most of the logic carry flat names and are not counted here (38.72 mW).

.. list-table:: Power by unit, R7
   :header-rows: 1

   * - Unit
     - mW
   * - ``u_remap``
     - 5.47
   * - ``u_cordic``
     - 2.43
   * - ``u_ola``
     - 2.28
   * - ``u_fft_engine``
     - 2.09
   * - ``u_hop_sched``
     - 1.86
   * - ``u_cfg_regs``
     - 0.99
   * - ``u_mbist``
     - 0.72
   * - ``u_freq_est``
     - 0.65
   * - ``u_hist_ctrl``
     - 0.33
   * - ``u_tdm_rx``, ``u_tdm_tx``, ``u_ring_if``
     - 0.21
   * - ``fft_buf0``, ``fft_buf1``
     - 0.83, 0.80
   * - ``ola_mem0``, ``ola_mem1``
     - 0.70, 0.70
   * - ``hist_mem``
     - 0.54
   * - ``table_mem0``, ``table_mem1``
     - 0.25, 0.25
   * - ``ana_phase_mem``, ``syn_phase_mem``
     - 0.18, 0.19

Static drop
-----------

The drop analysis feeds each rail at its eight bond pads and loads every instance with its power from the
workload.

.. list-table:: Static drop, R7
   :header-rows: 1

   * - Rail
     - Worst
     - Where
     - Within 600 um of the south edge
     - Within 600 um of the north edge
   * - ``VDD``
     - 4.52 mV (0.38%)
     - (1477, 575), spine, level with row 1
     - 4.52 mV (0.38%)
     - 2.54 mV
   * - ``VSS``
     - 2.96 mV (0.25%)
     - (926, 812), top of channel 1, below ``fft_buf0``
     - 2.42 mV (0.20%)
     - 2.07 mV

Both rails stay below a seventh of the 36 mV limit. The worst drop lies in the southern half, near the middle of the die, which is farthest from the east and west straps into the pad ring.

.. figure:: ../runs/power_r7_vdd_drop.png

   Static drop on ``VDD`` in R7, 0 to 4.52 mV, 8 um per pixel. Boxes mark the ``VDD`` pads. Grey areas
   hold no cell pin (SRAMs, the keep-out and the pad ring).

.. figure:: ../runs/power_r7_vss_drop.png

   Static drop on ``VSS`` in R7, 0 to 2.96 mV, with the ``VSS`` pads marked.

Current density
---------------

``make check-current`` holds every segment of the drop analysis to the technology LEF's limit. It first
takes every wire at its layer's minimum width and every via as one cut, and measures the 160 segments that
are over the limit on those terms across the drawn metal of the database. No segment is over its limit in
R7. The worst segment of each layer, on the worse of the two rails:

.. list-table:: Worst segment by layer, R7
   :header-rows: 1

   * - Layer
     - Rail
     - Current (mA)
     - Taken as
     - Share of limit
   * - Metal1
     - ``VSS``
     - 0.134
     - 0.16 um (minimum)
     - 84.0%
   * - Via1, Via2, Via3
     - ``VDD``
     - 0.130
     - 1 cut
     - 32.5%
   * - Metal2
     - ``VDD``
     - 0.387
     - 0.2 um (minimum)
     - 96.6%
   * - Metal3
     - ``VSS``
     - 0.387
     - 0.2 um (minimum)
     - 96.7%
   * - Metal4
     - ``VSS``
     - 0.399
     - 0.2 um (minimum)
     - 99.8%
   * - Metal4, measured
     - ``VDD``
     - 1.434
     - 15.8 um
     - 4.5%
   * - Via4
     - ``VDD``
     - 0.171
     - 1 cut
     - 42.6%
   * - Metal5
     - ``VSS``
     - 0.387
     - 0.2 um (minimum)
     - 96.7%
   * - TopVia1
     - ``VDD``
     - 0.352
     - 1 cut
     - 25.1%
   * - TopMetal1
     - ``VSS``
     - 7.373
     - 1.64 um (minimum)
     - 30.0%
   * - TopVia2
     - ``VDD``
     - 1.994
     - 1 cut
     - 19.9%
   * - TopMetal2
     - ``VSS``
     - 9.454
     - 2 um (minimum)
     - 29.5%

Rows at minimum width or one cut are upper bounds. The drawn metal is wider, so the true shares are lower:
the Metal1 segment lies on a 0.44 um rail (31%), and the Metal2 to Metal5 segments lie in the pad cells'
supply metal, which is 15.8 um wide or more. The worst segment measured on the drawn metal uses 4.5% of its limit.

Current per pad
~~~~~~~~~~~~~~~

The I/O library gives no current rating for ``sg13g2_IOPadVdd`` and ``sg13g2_IOPadVss``: neither its LEF
view nor its Liberty views (the ``sg13g2_io`` cell library, cells ``sg13g2_IOPadVdd`` and
``sg13g2_IOPadVss``) carry one. We take the limit from the LEF view instead. All of a pad's current passes
the supply pin's strip at the bond pad edge, which is 70 um wide on each layer from Metal2 to TopMetal2.
Counted on one layer of Metal2 to Metal5 alone (2 mA per um), that strip carries 140 mA, and on TopMetal2
alone 1,120 mA. Against the 140 mA figure the busiest pad, ``u_pad_vss_30`` with 13.65 mA, uses 9.8%, and
the busiest ``VDD`` pad, ``u_pad_vdd_29`` with 11.67 mA, uses 8.3%. This figure must be confirmed with the
library's supplier before a release, since it rests on the pin geometry alone.

South edge
----------

The south side carries the TDM pads, one ``VDD`` pad and no ``VSS`` pad. In R7 the data shows that it is
within every limit:

- The drop within 600 um of the south edge is 4.52 mV on ``VDD`` and 2.42 mV on ``VSS`` (0.38% and 0.20%
  against 3%), more than on the north edge (2.54 mV and 2.07 mV). The chip's worst ``VDD`` drop lies in this
  band, in the spine level with row 1, and is still an eighth of the limit.
- ``u_pad_vdd_21`` delivers 2.56 mA (1.8% of 140 mA). Its current reaches the core through the pad cells'
  supply rails and the east and west straps, as for every north and south pad.
- The south part of the core returns its ``VSS`` current through the ring to ``u_pad_vss_10`` and
  ``u_pad_vss_30``, level with row 2, which are the two busiest ``VSS`` pads (12.33 mA and 13.65 mA, 8.8%
  and 9.8% of 140 mA). The heaviest ring segment along the south edge carries 2.03 mA on ``VDD`` and
  0.87 mA on ``VSS``, about 1% of the 10 um ring's limit.

No pad must move for R7's power. The margin rests on the east and west pads, however, because the ring
has no straps to the north and south pads. We should add vertical TopMetal1 connections from the ring to the
north and south pad cells, so that those eight pads share the load. That would relieve the two ``VSS`` pads
level with row 2 first, should the core's power grow.

I/O supply
----------

Sign-off does not analyse ``IOVDD`` and ``IOVSS``, because they feed no logic cell or macro. As an estimate
from the pad figures (Package pin map, section Output pads), an output that moves 10 pF through 3.3 V in its 3.75 ns
edge at the slow corner draws about 9 mA while it switches. The four TDM outputs switch on the same
``tdm_bclk`` edge, so the south I/O pair carries about 35 mA in those edges, and on average well under 1 mA.

Not checked
-----------

- The drop and current density of ``IOVDD`` and ``IOVSS`` (not analysed by sign-off).
- Dynamic drop: the analysis is static, with the workload's average power.
- Glitch power: the activity comes from a simulation without cell delays.
