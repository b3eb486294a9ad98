Second routed chip
==================

R1 missed setup by 3.43 ns, hold by 0.22 ns, clock slew and every port budget. Its record traced the setup misses to
nets that route around a macro row and to the missing repair after global route. R3 and R4 took the fixes for both
into the flow, and R4 also changed the floorplan. R4 is a ``make signoff`` run from a fresh checkout.

Flow changes
------------

- Port budgets are written against the clock's edge at its pin (``set_input_delay -clock``), since at pads sign-off
  reads them there. ``tdm_dout`` is strobed 32 ns into the shift period, because ``tdm_tx`` launches on the falling
  edge in test mode too.
- ``flow/post_cts.tcl`` reads the constraints with propagated clocks and corrects the tree in three ways: a
  ``sg13g2_buf_16`` beside the registers of each leaf net longer than 250 um (173 in R4), an SRAM clock lead of
  0.7 ns on placement estimates, and buffers in front of early registers on ``clk``'s port paths. The buffers in front
  of a group of clock pins go in at once from a measured step, so the stage took 4 min instead of 13.
- ``flow/post_grt.tcl`` repairs slew, setup and hold on the global route's wires before the antenna repair.
- ``flow/pre_drt.tcl`` fills the free row space with ``sg13g2_decap_8`` and ``sg13g2_decap_4`` before detailed
  routing, for the Activ and GatPoly densities, and leaves the gaps narrower than a decap for the diodes.
- ``flow/eco.tcl`` repairs the routed chip on OpenRCX wires and routes again every net whose pins or cells changed,
  and every net on an SRAM or pad pin.
- Each ``scan_out`` pad is driven through an AND gate with ``test_mode``. Timed from the clock pin, ``scan_out`` in
  ``func`` had 8.333 ns for the tree, the last flop and the 4.4 ns pad and missed by 1.81 ns in R3.
- Rows end a micron short of the keep-out, because a cell's NWell reaches 0.16 um past its outline. The project's
  keep-out check found 67 NWell shapes inside the corner of R1's GDS.
- The accumulator's fraction banks are packed arrays, so that synthesis keeps them as registers. As unpacked arrays
  without a reset they were read as a memory that Yosys widened to two rows of 160 bits, and the flop names then
  pointed at other bins than the RTL's, which failed sign-off's ``rtl`` check on 30 registers.

Floorplan
---------

R3 kept R1's floorplan. At global route its worst path ended at ``u_freq_est.est_res`` (-3.40 ns), as in R1, where
it runs from ``wait_bin_reg`` through a net that passes the ``ana_phase_mem`` row. In the R1 layout, with extracted
wires, that net carried 218 fF from an ``sg13g2_o21ai_1`` (2.50 ns)::

     2    0.218    3.227    2.504    8.637 ^ _159113_/Y (sg13g2_o21ai_1)
     ...
                                    -2.902   slack (VIOLATED)

and the repair could not buffer it (``RSZ-0075 makeBufferedNet failed for driver _159113_/Y``), because the
straight line between its pins crosses the macro. R4 faces every unit onto all of its memories across one channel:
``hist_mem`` moved from row 1 to the east slot of row 2 beside ``fft_buf0``, ``ola_mem1`` moved to row 1 beside
``ola_mem0``, and ``ana_phase_mem`` turned up to channel 3, where ``freq_est`` lies.

=====================================  ======================  ======================
Figure, slow corner, global route      R3 (R1's floorplan)     R4
=====================================  ======================  ======================
Setup WNS before repair                -3.40 ns                -2.66 ns
Setup TNS before repair                -406.1 ns               -442.7 ns
Hold WNS before repair                 -0.88 ns                -0.20 ns
Setup WNS after repair                 -1.81 ns (``scan_out``)  -0.12 ns
Setup TNS after repair                 -11.28 ns               -0.42 ns
Hold WNS after repair                  -0.31 ns (200 passes)   +0.05 ns (61 buffers)
Overflow                               0                       0
=====================================  ======================  ======================

R3 was stopped in detailed routing once R4's global route had these figures.
