First placed run
================

The full RTL was taken through synthesis, floorplan and global and detailed placement with ``make place``, then
checked with ``make check-floorplan`` and ``signoff run signoff/lowick_chip.toml --early`` on ``3_place.odb``.
The worst paths are in ``flow_placed_paths.txt`` and the placed chip in ``flow_placed.png``.

Results
-------

=============================================  ==========================================
Figure                                         Value
=============================================  ==========================================
Standard cells after synthesis                 100,618 (48,891 of them ABC buffers)
Cells without buffers                          51,727, of which 7,745 flops
Cell area, with and without buffers            1.242 mm2, 0.778 mm2
SRAM area                                      1.129 mm2
Core                                           1896.96 x 1897.56 um, from 53% utilization
Die                                            2662 um square
Spine                                          328.00 um
Channels above rows 1 to 4                     274.5, 297.4, 331.7, 91.5 um
Utilization after placement                    55.2%
Setup WNS and TNS, slow corner, func           +0.068 ns, 0.000 ns (ideal clocks)
Floorplan check                                9 passed, 0 failed
Early sign-off                                 SIGNOFF PARTIAL (lock, sdc, constrained, exceptions pass)
After the tree, slow corner, func               setup +0.102 ns, hold +0.051 ns, 302 hold buffers
=============================================  ==========================================

Run times on 8 threads were 2 min 56 s for synthesis, 13 s for the floorplan and 3 min 18 s for placement, of which
global placement took 2 min 38 s. ``make cts``, with its repair, took 1 min 8 s.

Worst paths
-----------

The worst core paths end in the FFT engine's butterfly output registers (``u_fft_engine.r_im[15]``, 0.068 ns) and
the overlap-add write data to ``ola_mem1`` (0.09 ns). The TDM, ring and status ports keep more than 30 ns of slack
against their budgets, and every crossing bound keeps more than 3 ns.

What changed on the way
-----------------------

- Synthesis removed the five scan input pads, because scan is not inserted yet and their core side is unread. The
  pad ring then could not place all 52 pads. ``flow/synth_keep.tcl`` now sets ``keep`` on every pad cell before
  yosys cleans the netlist.
- ``check_setup`` reported 969 registers with two clocks. The timer does not stop ``clk`` at the test input of a
  clock mux that case analysis deselects, so ``clk`` also clocked the TDM and ring domains in func. The test clock
  arc of both muxes is now disabled outside shift, and the functional clock arc in shift.
- The first early run failed ``exceptions`` on two entries that matched no path: the TDM to ring crossing (the RTL
  has none) and false paths on the scan ports, which drive nothing before scan insertion. Both were removed, and
  the scan ports got a zero budget outside shift. It also failed ``sdc`` on port delays that no
  ``[[timing.port]]`` entry covered, so the configuration now gives the 16 ns shift budget to every pin and a zero
  budget to the scan ports in func and bist.

Not checked
-----------

- Routing, GDS and IR drop were not run. The figures after the tree come from placement parasitics, and the SRAM
  clock pins are not yet moved 0.5 ns ahead of their registers.
- Scan chains are not stitched, so the shift mode times only the port paths.
- The check script failed as intended on two scratch copies of ``3_place.odb``: one with ``hist_mem`` turned to N
  (``FAIL macros: hist_mem is N, planned FS``) and one with a TopMetal1 wire on a signal net (``FAIL
  routing_layers``). Neither copy is kept.
