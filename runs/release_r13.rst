Release 1.1: R13, make signoff end to end with the two-session route step, and the extra DRC rules on E6's GDS
=============================================================================================================

R13 is ``make signoff`` from a clean clone of one commit, end to end, at a commit that carries the ECO's two-session
route step (``runs/release_e6.rst``). E6 had run ``make eco1`` only from the route step, on E3's placed database and
with R10's release results. Beside R13, the kit's extra DRC deck ran on E6's GDS.

R13: make signoff from a clean clone of 45712b8
-----------------------------------------------

A clean clone of 45712b8 under ``/var/cache``, ``make signoff THREADS=8``, from 23:32 to 04:40 UTC (18,491 s, 5.1 hours), with
nothing changed in the clone while it ran. It exited 2 (make's status for the failed target) because the clock report
fails in both parts; every other stage and check passed.

=============================  ========  ================================================================
Stage                          Time (s)  Outcome
=============================  ========  ================================================================
synthesis                      248
floorplan                      26
placement                      334
clock tree                     281
route                          3,347
ECO (release 1.0's)            3,584
GDS                            981
sign-off                       1,876     SIGNOFF OPEN, 28 passed; open ``routing`` (``top_layer``, the
                                         ``tool:`` row); ``record`` 17 of 17; setup +0.227 ns, hold
                                         +0.020 ns, 60.207 mW
floorplan check (final)        25        pass
four-state reset               16        pass
scan shift                     198       pass, 4 chains
keep-out                       4         pass
current density                19        pass
clock report                   25        fail, ``clk`` insertion 3.600 ns, register skew 1.463 ns
pin map check                  0         pass
``make eco1``                  5,440     synthesis 193, patch 492, place 21, route 2,095, repair 1,788,
                                         finish 830, floorplan check 21 (10 of 10, chains of 1,937,
                                         1,937, 1,943 and 1,936)
ECO sign-off                   1,698     SIGNOFF OPEN, 29 passed; open only ``routing`` (``top_layer``,
                                         the ``tool:`` row); ``goals`` 9 of 9 (cells added 135, removed
                                         32, nets rerouted 387 against at most 400); ``frozen``,
                                         ``equiv``, ``rtl`` pass; ``record`` 17 of 17 against E6;
                                         setup +0.231 ns, hold +0.023 ns, 59.986 mW
floorplan check (final)        22        pass
four-state reset               16        pass
scan shift                     193       pass, 4 chains
keep-out                       2         pass
current density                17        pass
clock report                   25        fail, ``clk`` insertion 3.599 ns, register skew 1.460 ns
pin map timing                 114       pass
=============================  ========  ================================================================

The release's ``6_final.odb`` has R10's MD5 sum (4e3fd01efa151c0e431fb066777ff7d0), as have its routed database
before the ECO (098ca644bac8c5e268eccfd5bf8fab78, R12's) and its clock tree database (R12's). The ECO's databases after patch, placement, fixed
route, route and repair and its final database have E6's MD5 sums (``eco1_3_fixed.odb``
78c47633ea9ac5266e58f4d4ae474978, ``eco1_3_route.odb`` c63c3bca00fa15b54bfecabba82e9945, final
a39b670fb87b060bdf70fa7395b2e22a); the patch and placement databases are also E3's and R12's.
``lock`` was not applicable outside the project folder, as in R10 to R12. The ``routing`` row was tried again with
signoff 1.6d and reads as before: 28 nets above Metal5, each a signal port whose pin is its bond pad on TopMetal2.
The GDS and route stages took longer than R12's (981 against 727 s, 3,347 against 2,910 s) with the extra DRC deck
running beside them on 4 processes.

The ECO part
------------

The route step read as in E6: the fixed route 770, 254, 282, 215, 197, 183, 175 (7 iterations, the planned stop),
the router's own route 244, 244, 244, 35, 0, and the antenna check 4 nets, which the repair step's one antenna round
repaired. The ECO's final GDS differs from E6's in its bytes: a record-by-record reading of both files (a scratch
script, not committed) found 11,335,737 records each, equal but for the 443 date stamps of the library and its
structures (the same reading gives release 1.0's GDS a different digest). The ECO's sign-off figures are E6's to
every digit that sign-off prints (setup 0.23059 ns, hold 0.022993 ns, 59.986 mW, wire 3.4303e+06 um), so its
``record`` check passed 17 of 17 against E6's row in ``runs/signoff.csv``. The worst paths of each mode are E6's
(``runs/release_e6.rst``), since the database is the same.

So R13 gives, from one commit and one run, the release's verdict and figures with
``record`` passing, the ECO's SIGNOFF OPEN with only the release's own open rows (the ``routing`` ``tool:`` row, and
the clock report among the project's checks), ``frozen``, ``equiv`` and ``rtl`` passing, and the project's checks
passing on both but for the clock report. The commits after 45712b8 change only documents and run records.

The kit's extra DRC rules on E6's GDS
-------------------------------------

``make drc-extra`` on E6's ``lowick_chip.gds`` (the kit's full deck with its extra rules, ``--no_density``, 4
processes), from 23:32 to 02:37 UTC (11,083 s) beside R13:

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

Each rule has the same count as on R7's GDS (``runs/route_r7.rst``). The ``M2.c1`` and ``Pad.d1R`` markers are given
in the report in cell coordinates (``M2.c1`` at (9.51, 5.14) and (9.99, 5.14) um, ``Pad.d1R`` at y = 67.86 to 76 um),
that is, inside the kit's cells, as on R7's GDS. The positions of the other markers were not compared with R7's,
whose report database is not kept. None is repaired; the ECO adds no marker to any rule.

What failed or was not checked
------------------------------

- The clock report misses its insertion and skew targets in both parts, as in every run since R4.
- The ``routing`` row stays a ``tool:`` row (``signoff/pending``).
- R13's own hand-off views and strict antenna deck were not built; E6's (``make eco1-handoff``, ``make
  eco1-antenna-strict``) stand for the same final database.
- The R13 ECO's GDS was not compared with E6's by an XOR; only the record-by-record reading above was made.
