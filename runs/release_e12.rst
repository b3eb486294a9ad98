Release 1.2: E12, the pair's lead by the larger sum laid out
===========================================================

E10a, E10b and E11 (``runs/release_e10.rst``) did not lay out the pair's lead by the larger sum. E12 keeps E11's
register structure and changes two things: the compare is a module of its own that synthesis keeps whole, and the
patch step finds the read multiplexer's outputs in the release database by their names.

The compare as a module
-----------------------

eco/07 (89e738e) puts ``above_locked & (above_sum > sum)`` in ``remap_lead`` (``rtl/remap_lead.sv`` of the patched
copy), which carries ``keep_hierarchy``. ABC maps it on its own, so its inputs are the read multiplexer's finished
outputs (``read_sum``, ``read_locked``) and the registered sum, and its 125 cells are the compare alone. The ECO's
synthesis stage then flattens the module into the top with yosys (``scripts/eco1.sh``), and stops if any module
other than the top is left; on the hierarchical netlist that test fails, as it should. ``make eco-bench`` passes
17 of 17 with this form (frame 781 cycles, busiest hop 13,110), as with E11's.

The patch step
--------------

Two patch runs on this netlist still copied the read multiplexer (1,836 and then 1,699 gates, 1,305 and 1,168 of
them in ``above_leads_reg``'s cone). A scratch copy of the patch script with a printout of the cone showed why.

* The patch step pairs a cone net with a release net of the same value on 256 random assignments. The read sum and
  the lock flag are ORs of 32 to 64 terms, each true on about a quarter of the assignments, so on random
  assignments they read as a constant 1 and match an unrelated release net. The cone's SAT proof then fails, the
  stand-in is banned, and the walk goes on into the multiplexer.
* The release does hold those nets under their RTL names, behind buffers that the flow removes (``read_sum[17]``
  behind ``_145638_``, so ``_063925_`` from ``_145637_``; ``read_locked`` as ``_073376_``).
* The lock flag reaches the compare through a buffer in the patched netlist (``_073983_`` feeds ``read_locked``),
  so its name is not on the net that the compare reads.

``flow/eco1_patch.py`` (49019a0) now tries a cone net that carries an RTL name (its own, an assign's or a buffer
output's) against the release net of that name first, behind the flow's removed buffers. The SAT proof of each cone
still decides. A register whose proof fails twice takes no don't-care stand-ins from then on, since a read
multiplexer in the cone makes its care sets on random assignments degenerate. The third patch run copied 659 gates,
125 of them in the lead register's cone (the compare module, cell for cell), and proved every one of the 185 changed and new registers' cones equal to
the patched netlist by SAT.

E12: make eco1
--------------

``make eco1 THREADS=8`` in the main checkout with ``FLOW_WORK`` set to R14's flow folder (R10's final database byte
for byte): synthesis at 89e738e, then the patch step again from ``ECO1_FROM=patch`` with each step of the patch
script's change, the last at 49019a0.

=============================  =========  =====================================================================
Step (8 threads)               Time (s)   Outcome
=============================  =========  =====================================================================
synth                          155        the patched copy with ``remap_lead`` kept, then flattened
patch (89e738e)                2,200      stopped: 1,836 new gates over ``ECO1_MAX_GATES`` = 700
patch (own names)              2,043      stopped: 1,699 new gates, 1,168 of them the lead's
patch (names through assigns)  907        stopped: 1,699 new gates (the lock flag's name sits behind a buffer);
                                          the care bar took the lead's cone through the care rounds in three
patch (49019a0)                868        659 gates in the new cones; 748 cells added (41 scan flops, 37 ties,
                                          11 antenna diodes), 349 removed, 1,218 nets with changed pins
place                          16         new cells only
route                          2,259      fixed route of the changed nets, then the router's own: 0 violations
repair                         2,881      stopped in its second pass: ``DPL-0036``, detailed placement failed
                                          on four upsized buffers of the release (``fanout27135``,
                                          ``fanout27136``, ``fanout27138``, ``place19066``)
=============================  =========  =====================================================================

The repair step's extraction read setup at slow of -4.003 ns before repair (TNS -134.463 ns; E8: -1.869 ns). Its
first pass inserted 57 buffers for fanout and slew and resized 87 gates, and its extraction after routing read
-1.386 ns (TNS -31.113 ns); hold was +0.090 ns at slow and +0.074 ns at fast. The second pass upsized 34 more gates
by its estimate of -0.533 ns and then could not legalise four of them. Its database was not written, so E12 has
no repaired layout.

The path that the first extraction reads worst runs from the lane bits of ``advance_bin_reg`` through the release's
lane decode into the copied lane select and 16-bit phase adder, and on to the phase word:

::

     9    0.055    0.356    0.564    4.259 ^ u_core.u_remap.advance_bin_reg[0]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
     2    0.007    0.102    0.159    4.418 v _091533_/Y (sg13g2_inv_1)
    29    0.154    1.962    1.548    5.967 ^ _091535_/Y (sg13g2_nor2_1)
     1    0.020    0.565    0.781    6.748 v eco1_167/Y (sg13g2_a22oi_1)
     ...                                       (lane select and phase adder, 24 gates)
     6    0.111    1.032    0.944   14.481 v eco1_263/Y (sg13g2_nand2_1)
     1    0.027    0.484    0.691   15.172 ^ eco1_435/Y (sg13g2_a21oi_1)
                                    -4.003   slack (VIOLATED)

The patch takes the release's decode net at its driver, a ``sg13g2_nor2_1``, ahead of the fanout tree that the
release's repair built for its own loads, and hangs the copied lane select's 29 loads on it (slew 1.96 ns, 1.55 ns
of delay). With the fanout and slew of that net and of the adder's top bit (``eco1_263``, six loads) the path is
about 2.1 ns worse than E8's before repair.

E13: a buffer for the release nets that the patch loads, judged at placement
----------------------------------------------------------------------------

E13 ran ``make eco1 THREADS=8`` from the patch step with a scratch change of ``flow/eco1_patch.py`` that put a
``sg13g2_buf_4`` beside the driver of each release net with four or more new loads and moved those loads behind it
(14 nets, 762 cells added, 1,233 nets with changed pins). It was stopped in the route step, and the change was not
committed, because its placement read worse than E12's. The figures below come from OpenSTA on each ECO's placed
database (``eco1_2_place.odb``) at the slow corner with the platform's wire estimates (``estimate_parasitics
-placement``, no extraction), the same script for each:

=====================  ==============  ==============  ==========================================================
Placed database        Setup WNS (ns)  Setup TNS (ns)  Worst path
=====================  ==============  ==============  ==========================================================
E8 (earlier rule)      -0.91           not read        lane decode ``_091535_`` (32 loads, 1.43 ns), phase adder
E12                    -2.23           -55.5           the same decode (31 loads, 1.60 ns), phase adder
E13                    -2.93           -84.3           ``above_leads_reg`` through the start select (an inverter
                                                       with 22 loads, 1.09 ns), phase adder
=====================  ==============  ==============  ==========================================================

E8's placement read -0.91 ns and its extraction before repair -1.869 ns, from which the repair and timing steps
reached +0.154 ns. E12's read -2.23 ns and -4.003 ns. The cells of the worst paths lie within about 100 um of each
other in E8 and in E13 (the same region east of the read registers); the difference is in the stage delays of the
copied adder, 0.2 to 0.35 ns a gate in E12 and E13 against 0.1 to 0.2 ns in E8, with about twice the load
capacitance a stage. Where that load comes from, and a placement of the new cells that brings the figure near E8's,
is the next step; the buffer alone moved the worst path to the start select and made it worse.

E14: the new cells sized at placement
-------------------------------------

The place step of E12 and E13 legalized the new cells 32 um from their start places on average, and new flops up
to 950 um where a row of logic had no room. At the start places the flow's estimate read -0.077 ns at slow; once
legal it read -2.88 ns (E14's patch) to -3.72 ns (E13's). The copied cones drive those longer wires with the drive
strengths that ABC chose for the netlist as a whole. ``flow/eco1_place.tcl`` (bc20d62) now upsizes the new cells
alone after legalization (``repair_timing -sequence "sizeup,swap"`` without buffering, every release cell
do-not-touch), then legalizes them again with every other cell locked.

E14 ran ``make eco1 THREADS=8`` from the patch step at bc20d62 (the patched copy's synthesis kept from E12). Its
patch step gave E12's result (659 gates copied, 748 cells added, 349 removed, 1,218 nets). The place step upsized 61
new cells, and the flow's estimate went from -2.877 ns to -1.175 ns, then -1.332 ns once legal. On the same
scratch OpenSTA script as above (nominal wire estimates):

=====================  ==============  ==========================================================================
Placed database        Setup WNS (ns)  Worst path
=====================  ==============  ==========================================================================
E8 (earlier rule)      -0.91           lane decode (32 loads), phase adder
E12                    -2.23           lane decode (31 loads), phase adder
E14                    -0.84           lane decode (a release ``sg13g2_nor2_1``, held), phase adder; from
                                       ``above_leads_reg`` -0.69
=====================  ==============  ==========================================================================

A scratch place step on E13's patch, with both E13's buffers for release nets and the sizing, read -0.510 ns in
the flow's estimate, so the buffers on release nets would take a further 0.8 ns there; they are not in the tree.

E14's route step took 2,371 s with 0 router violations. The repair step's extraction before repair read setup at
slow of -2.319 ns (TNS -56.200 ns; E12 -4.003 ns, E8 -1.869 ns) and hold +0.083 ns at slow and +0.072 ns at fast.
Its worst path still starts at the release's lane decode, which the place step holds as it is:

::

     9    0.052    0.341    0.554    4.285 ^ u_core.u_remap.advance_bin_reg[0]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
     2    0.006    0.097    0.153    4.438 v _091533_/Y (sg13g2_inv_1)
    29    0.167    2.113    1.661    6.099 ^ _091535_/Y (sg13g2_nor2_1)
     1    0.018    0.566    0.784    6.882 v eco1_167/Y (sg13g2_a22oi_1)
     ...                                       (lane select and phase adder, 26 gates, most now of size 2)
     6    0.102    0.511    0.542   12.856 v eco1_263/Y (sg13g2_nand2_2)
     1    0.034    0.545    0.617   13.477 ^ eco1_435/Y (sg13g2_a21oi_1)
                                    -2.319   slack (VIOLATED)

The decode's 1.66 ns and the 0.78 ns of the next gate under its 2.1 ns slew are what a buffer would remove, which
is why the patch step now puts new loads of four or more on a taken net behind a buffer (01fed20, after E14
started).

E15: buffers on taken nets and the sizing together
--------------------------------------------------

E15 is ``make eco1 THREADS=8`` from the patch step at 01fed20 in its own folder (``ECO_WORK=build/eco1_e15``, the
synthesis copied from E12's). The patch step put 14 nets behind a new buffer (762 cells added, 349 removed), and the
place step read -3.724 ns before sizing, -0.514 ns after upsizing 47 new cells and -0.510 ns once legal, the
figures of the scratch place step on E13's patch. On the scratch OpenSTA script of the tables above its placement
reads -0.04 ns at slow (from ``above_leads_reg``; from ``advance_bin_reg`` +0.05 ns), against E8's -0.91 ns and
E14's -0.84 ns. E15 was in its route step, and E14 in its repair step, when the session that ran them ended, so
neither has a repaired or signed-off layout.

=====================  ==============  ==========================================================================
Placed database        Setup WNS (ns)  Worst path
=====================  ==============  ==========================================================================
E8 (earlier rule)      -0.91           lane decode (32 loads), phase adder
E12                    -2.23           lane decode (31 loads), phase adder
E13                    -2.93           ``above_leads_reg`` through the start select, phase adder
E14                    -0.84           lane decode (held), phase adder
E15                    -0.04           ``above_leads_reg`` through the start select, phase adder
=====================  ==============  ==========================================================================
