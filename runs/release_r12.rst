Release 1.1: R12, held-wire route trials H1 to H5, router probes and run E4
==========================================================================

R12 is ``make signoff`` from a clean clone of one commit, end to end. E3 (``release_r11.rst``) missed the ECO's own
goal ``nets_rerouted`` with 424 nets against the plan's 400, and R12 again. This record also holds the two attempts
at that goal made beside R12: route steps that hold every other net's wire (H1 to H5, not adopted), and E4, which
puts the diodes that E3's repair step added into the patch.

R12: make signoff from a clean clone of b2a2541
-----------------------------------------------

A clean clone of b2a2541 under ``/var/cache``, ``make signoff THREADS=8``, from 12:24 to 16:54 UTC (4.5 hours), with
nothing changed in the clone while it ran. It exited 1 because the clock report fails in both parts; every other
stage and check passed.

=============================  ========  ================================================================
Stage                          Time (s)  Outcome
=============================  ========  ================================================================
synthesis                      197
floorplan                      18
placement                      255
clock tree                     237
route                          2,910
ECO (release 1.0's)            2,901
GDS                            727
sign-off                       2,055     SIGNOFF OPEN, 28 passed; open ``routing`` (``top_layer``, the
                                         ``tool:`` row); ``record`` 17 of 17; setup +0.227 ns, hold
                                         +0.020 ns, 60.207 mW
floorplan check (final)        28        pass
four-state reset               19        pass
scan shift                     236       pass, 4 chains
keep-out                       3         pass
current density                25        pass
clock report                   29        fail, ``clk`` insertion 3.600 ns, register skew 1.463 ns
pin map check                  0         pass
``make eco1``                  4,172     synthesis 199, patch 408, place 16, route 793, repair 1,896,
                                         finish 835, floorplan check 24 (10 of 10)
ECO sign-off                   2,014     SIGNOFF OPEN, 28 passed; open ``routing`` (``top_layer``) and
                                         ``goals`` (``nets_rerouted`` 424); ``record`` 17 of 17 against E3
floorplan check (final)        27        pass
four-state reset               14        pass
scan shift                     177       pass, 4 chains
keep-out                       4         pass
current density                19        pass
clock report                   26        fail, ``clk`` insertion 3.599 ns, register skew 1.460 ns
pin map timing                 129       pass
=============================  ========  ================================================================

The release's ``6_final.odb`` has R10's MD5 sum (4e3fd01efa151c0e431fb066777ff7d0), and the ECO's databases after
patch, placement, routing and repair and its final database have R11's and E3's (final
207fde2fe842b4f1ed753656e631df23). ``lock`` was not applicable outside the project folder, as in R10 and R11. The
``routing`` row was tried again with signoff 1.6d and reads as before: 28 nets above Metal5, each a signal port
whose pin is its bond pad on TopMetal2. The stage times differ from R11's by up to a fifth, with E4 and the trials
below running beside R12 on the other cores.

Held-wire route trials H1 to H5
-------------------------------

``flow/eco1_hold.tcl`` makes every routed signal net that is not to be routed again a special net for the length of
one detailed route: its wire is detached and kept, each of its shapes stands as a special wire, and the router, which
never moves a special net, treats them as fixed shapes. After the route the special wires go and the kept wire is
attached again. On E3's routed database, holding all 68,441 signal nets took 11 s (857,579 shapes) and releasing
them 3 s, and the DEF written after hold and release was byte for byte the DEF written before.

Each trial ran the ECO's route step (``make eco1 ECO1_FROM=route``) on E3's placed database
(``eco1_2_place.odb``) on 6 threads, with ``flow/eco1_route.tcl`` sourcing the file and wrapping
``detailed_route``. None reached the repair step.

==== ============================================================ ==========================================
Run  Change                                                       Result
==== ============================================================ ==========================================
H1   every unchanged net held (68,191 nets)                       ``detailed_route`` stopped at once:
                                                                  ``DRT-0218 Guide is not connected to
                                                                  design`` on held nets (2,003 DRT-0215 and
                                                                  DRT-0218 lines). The router reads the
                                                                  global route's guides of special nets too.
H2   nets with a shape within 1 um of a pin of a net to be        the same stop (the guides, not the pins,
     routed left free (1,898 nets)                                were the cause)
H3   H2, with each held net's guides kept aside and restored      violations 3,556, 3,195, 3,191, 476, 286,
     (restored in their order: the guide dump after hold and      246, then 212 to 199 from the 7th to the
     release equals the one before)                               16th iteration; stopped. At the 15th: 193
                                                                  Metal2 spacing and 6 shorts, 179 between a
                                                                  held net and a net freed beside a pin, 20
                                                                  between two held nets, none on a patch net
H4   access points computed first with nothing held              held: 981, 319, 352, 89, 62, 62 (8
     (``pin_access``), the held route reads them                  iterations). The router's own route after
     (``-no_pin_access``); margin 0.5 um (1,370 nets free);       it: 62 at every iteration, on clock nets
     the held route stops after 8 iterations and the router's     (``clock_split_net_*``, ``clknet_*``), 27
     own route with nothing held follows                          of them against VDD on Metal1. The route
                                                                  step's clean-up then removed 25 nets'
                                                                  wires; 302 after the next held route;
                                                                  stopped
H5   H4, with every clock net and every net with a                held: 991, 318, 348, 102, 95, 87 (5
     non-default rule always held, 5 held iterations              iterations). The router's own route: 174
     (1,217 nets free)                                            down to 87 and no further (32 between a
                                                                  held net and a supply net, 10 between two
                                                                  held nets, 12 on one held net, 18 on the
                                                                  patch's nets, 15 on nets freed beside a
                                                                  pin). The clean-up removed 42 nets' wires;
                                                                  stopped
==== ============================================================ ==========================================

Two probes looked at the router on an ECO database with nothing held, both stopped unfinished when E4 needed the
cores (3 threads each, ``detailed_route -droute_end_iter 2`` on E3's routed ``eco1_3_route.odb``, which E3's route
step had closed with 0 violations, with no net to route):

- probe A: 39 violations at 90% of the first iteration, after 10.8 minutes;
- probe B, with ``pin_access`` first: 8 violations at 40% of the first iteration.

So the router reports violations on a routed database that it had itself closed with 0, in regions that E3's route
step did not visit or did not count; H4 and H5 met such violations (clock nets against the Metal1 rails) and could
not clear them with the nets held. Why a route read from disk shows them was not found. The sign-off DRC deck passes
E3's GDS, so they are the router's own reading. What a held route would need (accepting violations between held
nets, freeing the neighbours of the last violations only) was not tried. ``flow/eco1_hold.tcl`` is committed as the
trial's script and is used by no make target.

E4: the repair step's diodes in the patch
-----------------------------------------

In E3 the route step's antenna check marked five nets, all of them the patch's own (``net20759`` 338.2 on Metal3,
``eco1_net_5`` 217.9, ``u_core.rot_tag[1]`` 240.1, ``u_core.rot_tag[2]`` 261.2 on Metal4, ``u_core.rot_tag[3]``
457.5, cumulative ratios against 200), and the repair step's antenna round put a diode on each and routed them again
with their neighbours (26 nets in that round in E2). E4 lists the five pins in ``eco/antenna_pins.txt``, so that the
patch places their diodes before routing, and runs ``make eco1`` from the patch step on R10's final database with
the committed scripts of b33b03b, on 8 threads.

=======  ========  =========================================================================================
Step     Time (s)  Outcome
=======  ========  =========================================================================================
patch    386       137 cells added (10 antenna diodes, 5 of them new), 32 removed; the same registers
place    16        new cells placed with every other cell held
route    974       250 nets routed; violations 830, 329, 351, 10, 0 (E3: 840, 323, 351, 12, 0); the antenna
                   check found 1 net (``u_core.rot_tag[0]`` at ``_141318_`` ``B``, 266.7 on Metal3 and
                   388.7 on Metal4), against 5 in E3
repair   1,701     on extracted wires: 8 cells added, 7 routed nets lose their wires; one antenna round
                   (1 net); setup +0.231 ns, hold +0.075 ns (fast) after extraction
finish   848       reports, GDS, seal ring, kit fill and own fill
check    20        floorplan check 10 of 10, chains of 1,937, 1,937, 1,943 and 1,936
=======  ========  =========================================================================================

The nets whose routing differs from R10's final database, counted from the DEF of each step against the DEF that
sign-off's ``frozen`` check writes of the start (a comparison of each net's routing statement; sign-off's own
count was 7 lower on E3's final database):

===============  =====================  =====================  ==========
Step             existing nets changed  new nets / removed     Sum
===============  =====================  =====================  ==========
E3 route         254                    127 / 32               413
E4 route         252                    127 / 32               411
E3 repair        264                    135 / 32               431
E4 repair        260                    135 / 32               427
===============  =====================  =====================  ==========

Of the existing nets, 123 are nets whose pins the patch changed, in both runs; the rest are neighbours that the
detailed router moved: 131 in E3's route step and 129 in E4's, 10 and 8 more in the repair step. The diodes took
away four of the five antenna nets and little else; the router's moves in the route step are the bulk of the miss.

E4's sign-off (2,086 s beside R12's ECO sign-off, ``build/eco1e/signoff_full``; the ``--record`` row it wrote was
not kept): SIGNOFF OPEN with 28 passed; open ``routing`` (the ``tool:`` row) and ``goals`` (``nets_rerouted`` 421
against 400, E3 424); ``frozen``, ``equiv``, ``rtl``, DRC and LVS pass; cells added 135, removed 32, resized 0,
moved 0; setup +0.231 ns, hold +0.024 ns, 59.99 mW.

E4 was not adopted: the five diodes gained three nets in sign-off's count (four in the project's comparison), the
goal needs 21 more, and adopting them would have left the ECO of record (E3, R12) behind the committed scripts.
``eco/antenna_pins.txt`` was set back to b2a2541's list (commit c3c77d8), so the scripts that ``make signoff`` runs
are R12's.

What failed or was not checked
------------------------------

- The ``nets_rerouted`` goal is missed in R12 as in E3 (pending row). Neither attempt above reached it.
- Not tried: the router's single-step mode (``detailed_route -single_step_dr`` with ``drt::step_dr``, meant for
  algorithm development), which would allow a schedule that rips up only nets in violation; a held route that
  accepts violations between held nets and frees only the last violations' neighbours; a diode on the sixth
  antenna net of E4 (``u_core.rot_tag[0]``).
- Probes A and B and the trials H1 to H5 were stopped unfinished; their figures are those printed when stopped.
- The counts of rerouted nets per step come from the project's own DEF comparison, not from sign-off, whose count
  on E3's final database was 7 lower (424 against 431).
- The clock report misses its insertion and skew targets in both parts, as before.
- The kit's extra DRC deck was not run on E3's GDS (it took 12,208 s on R7's, nearly all of it in one run set).
