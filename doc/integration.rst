Integration, package and test
=============================

``lowick_chip`` is one flat die in IHP SG13G2, 2658 um square, with a core of 1893.60 x 1893.78 um placed at
(381.12, 381.78) um (run R7). It sits in a QFN-52 package with 13 pins a side and runs from a 1.2 V core supply
(``VDD``, 1.08 to 1.32 V) and a 3.3 V pad supply (``IOVDD``, 3.0 to 3.6 V). The three clocks, the register
ring and the TDM ports are described in the Lowick-NFC specification and the Lowick-NFC interface note. This
note collects what the board, the package and the tester need, and the views that a run hands over.

Note that the chip is not signed off. Every figure below names the run that produced it, and the open items
are listed under known limitations at the end.

Pins and supplies
-----------------

The pad order, the pad cells and the side of every pin are given in the Package pin map, whose section I/O
timing through the pads also gives each port's slack. Every signal pin has its own pad cell
(``sg13g2_IOPadIn`` for inputs, ``sg13g2_IOPadOut16mA`` for outputs) and a 70 x 70 um bond pad on TopMetal2.
The supply pads are these:

.. list-table::
   :header-rows: 1

   * - Supply
     - Pad cell
     - Pins
     - Feeds
   * - ``VDD``
     - ``sg13g2_IOPadVdd``
     - 4, 9, 21, 29, 37, 41, 46, 51
     - core ring, core straps and SRAMs
   * - ``VSS``
     - ``sg13g2_IOPadVss``
     - 5, 10, 30, 38, 40, 42, 50, 52
     - core ring, core straps and SRAMs
   * - ``IOVDD``
     - ``sg13g2_IOPadIOVdd``
     - 6, 18, 33, 45
     - pad drivers, one pair a side
   * - ``IOVSS``
     - ``sg13g2_IOPadIOVss``
     - 8, 22, 35, 47
     - pad drivers, one pair a side

The current that each supply pad carries, the grid and the drop are in the power note (Power and supply). In
run R7 the chip used 60.2 mW at the typical corner with the workload's activity, and the static drop was 0.38%
on ``VDD`` and 0.25% on ``VSS``. Release 1.1 (run E6) uses 60.0 mW, and so does run E8, release 1.2 with the earlier pair rule (the upper bin leading from ``fr = 768``, rebuilt at commit a9f97dc), with the same drops to
two places. Release 1.2 with the current pair rule, the lead by the larger sum, has no finished layout yet, so the
release 1.2 figures in this note are E8's.

The inputs are timed with the drive of an ``sg13g2_buf_4`` and every output into 10 pF. That load is above the
output pad's Liberty limit but inside its delay tables, as the Package pin map explains in its section Output
pads.

Power-up and reset
------------------

The design sets no order between ``VDD`` and ``IOVDD``. It has no power-on reset, so the board must hold
``rst_n`` low until both supplies are in range and all three clocks run. ``test_mode`` and ``scan_en``
must be tied low in operation.

``rst_n`` asserts asynchronously in every domain. Each domain releases it through its own two-flop reset
synchronizer (``reset_sync``), so each clock must keep running after ``rst_n`` rises. The two soft resets in
``CONTROL`` act on one domain each.

.. list-table::
   :header-rows: 1

   * - Reset
     - Resets
     - Minimum length
     - Release after the reset ends
   * - ``rst_n`` (pin 11)
     - all three domains (the tables must be loaded again)
     - 1 us low
     - ring after 2 ``ring_clk`` edges, TDM after 4 ``tdm_bclk`` edges (two synchronizers in a row, so the fifth
       rising edge is the first that can take a frame sync), core after 3 ``clk`` cycles and then its 512-cycle
       memory clear
   * - ``CORE_RESET`` (``CONTROL`` bit 0)
     - the core domain, tables kept
     - one ring frame (49 ``ring_clk`` edges), so the next command may clear it
     - 3 ``clk`` cycles to leave reset, then the memory clear before the core reports ready
   * - ``TDM_RESET`` (``CONTROL`` bit 1)
     - ``tdm_rx`` and ``tdm_tx``
     - one ring frame (49 ``ring_clk`` edges), so the next command may clear it
     - 4 ``tdm_bclk`` edges after the frame edge that clears it; the fifth rising edge is the first that can
       take a frame sync

The 1 us of ``rst_n`` covers four ``tdm_bclk`` periods, ten ``ring_clk`` periods and the two-stage release in
every domain. A soft reset lasts as long as its bit is 1, and the rule of one ring frame is the host's
requirement from the Lowick-NFC specification (section Resets). The domains themselves need far less.
``CORE_RESET`` needs 4 ``clk`` cycles for its synchronizer and the cycle in which the SRAM enables drop.
``TDM_RESET`` needs two ``tdm_bclk`` periods to pass its synchronizer, so ``tdm_bclk`` must run while it is
applied.

We bring the chip up in this order:

1. Apply ``VDD`` and ``IOVDD`` with ``rst_n`` low, and start ``clk``, ``tdm_bclk`` and ``ring_clk``.
2. Hold ``rst_n`` low for at least 1 us with the clocks running, then raise it.
3. Wait two ``ring_clk`` edges before shifting the ring, since earlier bits are lost in the reset synchronizer.
4. Read ``ID`` (0x4C4E4643) and poll ``STATUS`` until bit 0 (core ready) is 1. The memory clear takes 512
   ``clk`` cycles (4.3 us at 120 MHz).
5. Load every table. ``rst_n`` can cut an SRAM access in flight, so the tables must be written again after
   every ``rst_n``, but not after ``CORE_RESET`` alone.
6. Set ``IRQ_ENABLE`` and ``STREAM_ENABLE``. Each output sample leaves 130 frames after its input frame.

Clocks
------

The three clocks are asynchronous to each other, and every crossing is synchronized inside the chip, so the
board needs no phase relation between them.

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - Rate
     - Source
     - In ``shift``
   * - ``clk``
     - 7 (west)
     - 120 MHz (8.333 ns)
     - board oscillator
     - 25 MHz (40 ns) from the tester, clocks every flop
   * - ``tdm_bclk``
     - 20 (south)
     - 4.096 MHz (244.14 ns), 32 kHz frames of 128 bits
     - TDM master, with ``tdm_fsync``
     - replaced by ``clk`` in the chip, held static
   * - ``ring_clk``
     - 1 (west)
     - 10 MHz (100 ns) at most
     - host controller of the register ring
     - replaced by ``clk`` in the chip, held static

``ring_clk`` must not run faster than the 10 MHz that its constraints are written for. ``irq`` and
``bist_pass`` are launched on ``ring_clk``, so they change only while it runs.

Board budgets
-------------

The budgets come from the constraints and count from the clock's edge at its package pin, so the pad cells
and the clock trees are inside them. The timer adds 0.25 ns of setup and 0.05 ns of hold uncertainty and
derates delays by 5%. Minimum budgets are 0 ns throughout.

.. list-table::
   :header-rows: 1

   * - Ports
     - Mode
     - Reference edge
     - Budget
   * - ``tdm_din[3:0]``, ``tdm_fsync``
     - ``func``, ``bist``
     - ``tdm_bclk`` falling
     - valid at most 55 ns after the edge
   * - ``tdm_dout[3:0]``
     - ``func``, ``bist``
     - ``tdm_bclk`` rising, the next one after launch
     - the board needs 60 ns before the edge, so the chip drives within 62 ns of the falling edge
   * - ``ring_din``, ``ring_frame``
     - ``func``, ``bist``
     - ``ring_clk`` rising
     - valid at most 40 ns after the edge
   * - ``ring_dout``
     - ``func``, ``bist``
     - ``ring_clk`` rising
     - valid at most 40 ns after the edge, so that the next part in the ring sees its 40 ns input budget
   * - ``irq``, ``bist_pass``
     - ``func``, ``bist``
     - ``ring_clk`` rising
     - valid at most 50 ns after the edge
   * - ``rst_n``
     - ``func``, ``bist``
     - none (asynchronous)
     - reaches every synchronizer within 8.0 ns, no hold check
   * - ``scan_in[3:0]``, ``scan_en`` and the other inputs
     - ``shift``
     - ``clk`` rising
     - driven at most 16 ns after the edge
   * - ``scan_out[3:0]``, ``ring_dout``, ``irq``, ``bist_pass``
     - ``shift``
     - ``clk`` rising
     - strobed 24 ns after the edge (16 ns before the next one)
   * - ``tdm_dout[3:0]``
     - ``shift``
     - ``clk`` rising
     - strobed 32 ns after the edge, because ``tdm_tx`` launches on the falling edge in test mode too
   * - ``scan_in[3:0]``, ``scan_out[3:0]``
     - ``func``, ``bist``
     - ``clk`` rising
     - zero budget, the ports carry nothing outside ``shift``

In run R7 every budget was met at every corner and in every mode, and so it was in release 1.1's runs E3 and E6
and in run E8 of release 1.2 with the earlier pair rule (the pin map's tables are E8's).

Test mode and scan
------------------

``test_mode`` (pin 12) is static. When it is 1, the two clock multiplexers hand the TDM and ring domains to
``clk``, ``rst_n`` drives every reset pin directly with the synchronizers bypassed, the soft-reset bits are held
inactive, the clock gates are forced on and the ``scan_out`` pads are enabled. In operation each ``scan_out``
pad is held low by an AND gate with ``test_mode``.

.. list-table:: Test pins
   :header-rows: 1

   * - Pin
     - Signal
     - Use
   * - 12
     - ``test_mode``
     - 1 for the whole scan test
   * - 13
     - ``scan_en``
     - 1 to shift, 0 to capture
   * - 49, 48, 44, 43
     - ``scan_in[0]`` to ``scan_in[3]``
     - chain inputs (north side)
   * - 27, 28, 31, 32
     - ``scan_out[0]`` to ``scan_out[3]``
     - chain outputs (east side)
   * - 7, 11
     - ``clk``, ``rst_n``
     - scan clock, and reset held high through shift and capture

The flow stitches four chains by placement and writes them to ``lowick_scan_chains.txt`` beside the final
database. Flops on the falling edge of ``tdm_bclk`` sit at the head of chain 0, and chains 0 and 1 pass from
the TDM and ring trees to the core tree through a lockup latch (``sg13g2_dllrq_1``). The latency is the number
of shift clocks from a bit at ``scan_in`` to the same bit at ``scan_out`` with the drive and strobe times
above. Chain 0 takes its first bit in the period in which it is driven, because it starts on falling-edge
flops, so it shifts in one period less than its length.

.. list-table:: Scan chains in run R7
   :header-rows: 1

   * - Chain
     - Flops
     - On the falling edge
     - Lockup latches
     - Latency (cycles)
   * - 0
     - 1,937
     - 270
     - 1
     - 1,936
   * - 1
     - 1,937
     - 0
     - 1
     - 1,937
   * - 2
     - 1,937
     - 0
     - 0
     - 1,937
   * - 3
     - 1,936
     - 0
     - 0
     - 1,936

Release 1.2 adds seven registers, each a scan flop placed directly behind the register whose clock leaf it
shares (``flow/eco1_patch.py``): six in chain 2, which then holds 1,943 flops and shifts in 1,943 cycles, and one
in chain 3, which holds 1,937. Chains 0 and 1 keep the figures above. The chain order file of release 1.2 is
written beside its final database, and the scan shift check passed on all four chains of run E8.

The shift protocol at 25 MHz is as follows:

1. Hold ``rst_n`` high and ``tdm_bclk`` and ``ring_clk`` static, then set ``test_mode`` to 1.
2. Set ``scan_en`` to 1 and run ``clk`` with a 40 ns period. Drive ``scan_in`` 16 ns after each rising edge
   and strobe ``scan_out`` 24 ns after it.
3. Shift 1,937 cycles (77.5 us) to load the longest chain, unloading the previous pattern at the same time.
4. Set ``scan_en`` to 0 and apply the capture pulses at the same 40 ns period, which the ``shift``
   constraints also time, since they leave ``scan_en`` free.
5. Return to step 2 for the next pattern.

``make scan-shift`` shifts a pattern through all four chains of the routed netlist in simulation, and in run
R7 all four shifted with the latencies above. A pulse on ``rst_n`` during the test clears every flop directly.

Memory BIST
-----------

Memory BIST runs March C- on all nine SRAMs at once through their BIST ports at 120 MHz. It runs in ``func``
mode (``test_mode`` low) and is started and read over the register ring, so the same sequence serves on the
board and on the tester:

1. Optionally set bit 1 of ``IRQ_ENABLE`` so that ``irq`` rises at the end.
2. Write 1 to bit 0 of ``BIST_CONTROL`` (0x200A). The stream enables are cleared and ``STATUS`` bit 1 is 1
   at once. Table accesses are answered ``ERROR`` and frames are dropped until the end.
3. With the scheduler idle, BIST ends at most 5,136 ``clk`` cycles (42.8 us at 120 MHz) after the core
   executes the write, which covers 5,120 March cycles and at most 16 of entry and exit. A stream frame in
   progress adds its remaining length, at most 1,024 cycles.
4. Poll ``STATUS`` until bit 2 is 1, or wait for ``irq``, or watch ``bist_pass``. Keep ``ring_clk`` running,
   because ``bist_pass`` and ``irq`` are launched on it.
5. Read ``BIST_RESULT`` for the failing SRAMs, clear ``IRQ_STATUS`` bit 1, load the tables again and enable
   the streams. March C- leaves the tables at zero, and the scheduler clears the working memories itself.

.. list-table:: BIST status
   :header-rows: 1

   * - Where
     - Bits
     - Meaning
   * - ``STATUS`` (0x2003)
     - 1, 2, 3
     - BIST running, BIST done, BIST passed
   * - ``IRQ_STATUS`` (0x2004)
     - 1 ``BIST_DONE``
     - set when BIST ends, raises ``irq`` if enabled, cleared by writing 1
   * - ``BIST_RESULT`` (0x200B)
     - 8:0
     - fail flag per SRAM: ``hist_mem``, ``fft_buf0``, ``fft_buf1``, ``ana_phase_mem``, ``syn_phase_mem``,
       ``table_mem0``, ``table_mem1``, ``ola_mem0``, ``ola_mem1``
   * - ``BIST_RESULT`` (0x200B)
     - 16, 17
     - done, passed
   * - ``bist_pass`` (pin 36)
     -
     - high while the last BIST since the core's reset passed, following the result within three
       ``ring_clk`` edges

A reset of the core (``rst_n`` or ``CORE_RESET``) clears ``BIST_RESULT`` and ``bist_pass``.

Process monitor corner
----------------------

The north-east corner of the core, 250 x 250 um, is kept empty on every layer, fill and supply metal
included, for the process monitor. In run R7 it spans (2024.72, 2025.56) to (2274.72, 2275.56) um in die
coordinates, and ``make check-keepout`` found no shape in it on any of the 57 layers of the final GDS. The
standard-cell rows end 1 um short of it, because a cell's NWell reaches past its outline. The nearest pads
are pins 39 (``ring_dout``) and 40 (``VSS``). No pad is reserved for the monitor, so it must draw its
supply from the core's grid at the corner's edge and bring out any signal through the core or a change of the
pad ring.

Views
-----

``make handoff`` writes the views of a run from its final database. ``FLOW_RESULTS`` names the run's results
folder, ``SIGNOFF_OUT`` its sign-off output and ``HANDOFF`` the output folder (``build/handoff`` by default).
None of the views is kept in the repository.

.. list-table::
   :header-rows: 1

   * - View
     - Contents
     - Read back by
   * - ``lowick_chip.gds``
     - the layout with seal ring and fill, as checked by DRC and LVS
     - KLayout, which checks the seal ring, the fill and the outline
   * - ``lowick_chip.lef``
     - abstract (``write_abstract_lef``), the 52 bond pads as pins on TopMetal2 and obstructions over the die
     - KLayout, whose pins must match the pin map pad by pad and whose outline must match the GDS
   * - ``lowick_chip.v``
     - flat netlist without fillers, decaps, pad fillers and bond pads
     - OpenSTA, with the kit's Liberty at each corner
   * - ``lowick_chip_power.v``
     - flat netlist of every cell with supply pins, for LVS
     - Yosys, whose cell count and ``VDD`` and ``VSS`` connections must equal the layout's
   * - ``lowick_chip_<corner>.spef``
     - sign-off's extraction at each corner
     - OpenSTA, every driven net must have parasitics
   * - ``lowick_chip_<mode>.sdc``
     - the constraints of ``func``, ``shift`` and ``bist`` as OpenSTA writes them, with propagated clocks
     - OpenSTA, with the slow SPEF for ``shift`` and ``bist``
   * - ``lowick_chip_<corner>.lib``
     - timing model (``write_timing_model``) from the ``func`` constraints
     - OpenSTA, its pins against the netlist's ports

The corners are those of sign-off (``slow_1p08V_125C``, ``typ_1p20V_25C``, ``fast_1p32V_m40C``), with the
kit's cells, pads and SRAMs at each. The kit characterizes its SRAMs fast at -55 C only, and that view stands
in at the fast corner. Each timing model is written in an OpenROAD session of its own, because with several
corners loaded the fast model takes the slow clock-to-output. The models carry the sign-off derates but no
driving cell on the inputs, since the model's tables take the input slew and a driving cell on the clock port
would be counted into every arc. The target first shows that its read-back fails on a SPEF cut at its middle and
on a truncated LEF, and any view that cannot be read fails the build.

The views of run R7 took 223 s on two threads, and the read-back gave these figures:

.. list-table::
   :header-rows: 1

   * - View
     - Size
     - Read back
   * - ``lowick_chip.gds``
     - 139.1 MB
     - 455 cells, 57 layers, 2658.00 x 2658.00 um
   * - ``lowick_chip.lef``
     - 6.5 kB
     - 52 pins on 32 signals
   * - ``lowick_chip.v``
     - 8.5 MB
     - 68,693 cells, 28 ports
   * - ``lowick_chip_power.v``
     - 17.2 MB
     - 188,683 cells, 188,639 on ``VDD`` and on ``VSS``, as in the layout
   * - ``lowick_chip_<corner>.spef``
     - 61.3 MB each
     - ``func`` setup +0.227, +3.379 and +5.096 ns, hold +0.096, +0.093 and +0.076 ns at slow, typical and fast
   * - ``lowick_chip_<mode>.sdc``
     - 9 kB each
     - ``shift`` at slow setup +1.502 ns (from ``rst_n``), hold +0.096 ns; ``bist`` as ``func``
   * - ``lowick_chip_<corner>.lib``
     - 18 kB each
     - 28 signal pins and 4 supply pins

The ``func`` slacks equal those of the R7 sign-off run.

Release 1.2's views come from the final database and sign-off output of run E8, of the earlier pair rule, (``make eco1-handoff`` into
``build/handoff-1.2``, 189 s). The read-back found 69,063 cells in the netlist and 188,793 in the power netlist,
188,749 of them on ``VDD`` and on ``VSS``, as in the layout; ``func`` setup +0.154, +3.326 and +5.044 ns and hold
+0.083, +0.083 and +0.072 ns at slow, typical and fast; ``shift`` at slow setup +1.388 ns and hold +0.083 ns. The
GDS is 139.8 MB, the SPEF 62.2 MB each, and the LEF, Liberty and SDC keep release 1.0's pins and sizes. Release
1.1's views (run E6) are built by ``make eco1-handoff`` at commit 4fe8818.

Known limitations
-----------------

The R7 sign-off run ended SIGNOFF OPEN, with 29 checks passed and the routing check open on its top-layer item,
which is a fault of the check. Setup and hold are met in every mode at every corner (``func`` setup +0.227 ns and hold
+0.096 ns at slow, hold +0.093 ns at typical and +0.076 ns at fast). These items are not signed off:

- Sign-off's routing check counts the 28 signal bond pads as nets above Metal5 (a tool row). No signal wire
  lies above Metal5, which the floorplan check's routing-layer item shows on the final database (R7).
- The clock tree misses two of its own targets in ``make clock-report``: ``clk`` insertion is 3.600 ns against
  3.0 ns and register-to-register skew 1.463 ns against 1.0 ns at the slow corner (R7). Sign-off's timing
  includes both, and the SRAM clock leads (0.410 to 0.676 ns) are inside their window. The cause is given in
  the specification, section Clock tree.
- Release 1.0's arithmetic, and so this chip, puts tones of 16 to 23 LSB at 0, 4, 8 and 12 kHz from fixed-phase
  floor bins and from bin 0's lost sign (model checks). The floor rule of releases 1.1 and 1.2 removes them in the
  model, in the RTL patch and in the layout (runs E6 and E8).
- In releases 1.0 and 1.1, tones on a bin centre leave off frequency (5,000 Hz at amplitude 6,000 comes out at
  4,874 Hz through an identity table in release 1.1's model). Release 1.2's pair rule keeps them within 0.5 Hz in
  the model and within 0.1 Hz at the ports (``centred_tones``). Run E8 laid out the earlier pair rule, which moves
  tones of 60 to 80 LSB near a bin centre by 20 to 90 Hz; the current rule, the lead by the larger sum, has no
  finished layout yet.
- The kit's extra DRC rules mark 7,168 Metal1 pin shapes off the 5 nm grid inside the kit's SRAM layouts, 1,329
  places against recommended pad rules (exit length, TopVia2 under the pad, pad to Activ space) and 4 Metal2 end-cap
  enclosures inside the kit's 2-port SRAM row decoder, on release 1.0's GDS (R7) and, with the same count for each
  rule, on release 1.1's (E6). None is repaired.
- The core ring's two TopMetal2 lines are 6 um apart from R16 on. R7 to R15 laid them 4 um apart, which breaks the
  kit's recommended rule TM2.bR (5.0 um beside a line wider than 5.0 um over a run of more than 50 um) along the
  north and south sides. The kit's deck does not find this rule's markers even on a two-line case, so the project's
  ``make check-tm2-space`` measures it; it finds none on R16's GDS.
- Every SRAM input and every gate that an SRAM output drives has a diode beside it from R16 on, 3,176 in all. The
  stricter antenna deck marks one delay cell's input on R16's GDS (``hold23895/A`` on ``u_core.stream_frame[0]``,
  cumulative ratio 201.9 against 200, 107.8 um of Metal2 before its driver joins) and no SRAM input; on R7's and
  R10's GDS it marked 10 gate points, 8 of them SRAM inputs. Sign-off's own antenna check passes on both. 63 of
  the SRAM diodes no longer share a net with the pin they were placed beside, since the repairs after global
  routing put a buffer between them.
- On R16's layout one wire buffer (``wire27327``, ``sg13g2_buf_1``) drives 306.2 fF at the slow corner against the
  Liberty limit of 300 fF, a miss listed in ``signoff/pending``.
- Not available: scan patterns from ATPG and a fault coverage figure. Scan is checked only by shifting
  through the chains in simulation (R7).
