# Lowick-NFC

Lowick-NFC is a 16-stream nonlinear frequency-compression audio processor for
classroom and TV streamers. Each stream's spectrum is analysed every 8 samples,
moved to the listener's own frequency map and resynthesized by overlap-add.
Audio enters and leaves on 4-lane TDM ports and configuration arrives on a
daisy-chained register ring. The chip `lowick_chip` is one flat level in IHP
SG13G2: a QFN-52 pad ring, nine SRAMs and the core, clocked at 120 MHz.

![routed chip](runs/route_r16.png)

The picture shows the routed chip of run R16 with its seal ring and fill (pad
ring, five SRAM rows, the empty north-east keep-out). R7 was release 1.0's run
of record at commit 956d7e6 (`runs/route_r7.rst`), repeated from clean clones
by R10 and R13 with the same final database.

Release 1.0's layout now differs from R7's in two places, and the RTL not at
all: the core ring's two TopMetal2 lines are 6 um apart, since the 4 um gap
broke the kit's recommended rule TM2.bR on the north and south sides, and
every SRAM input and every gate that an SRAM output drives has a diode beside
it, since the strict antenna deck marked SRAM inputs on R7's and R10's GDS.
Run R16 (`runs/release_r16.rst`) is that layout; its figures are below where
the run column names it.

Release 1.2 adds the floor rule and the pair rule, so that quiet bins carry
no fixed-phase tones and a tone on or near a bin centre keeps its frequency.
Its pair rule gives a locked pair's lead to the bin with the larger sum, which
keeps weak tones near a centre within 20 Hz from 60 LSB up, at the ports as in
the model. That version has **no signed-off layout**: its ECO at fb57a84
missed setup at slow by 1.624 ns and the clock slew limit on 6 pins, and the
ECO steps that answer those misses (buffering of release drivers in repair,
clock leaves for far new flops, more room in the place step) have not yet
been run to a final layout. The last completed layout of release 1.2 is run
E8 (`runs/release_e8.rst`), of the earlier pair rule (the upper bin leading
from `fr = 768`), on R7's layout of release 1.0: **SIGNOFF OPEN** with only
the routing check's count of the 28 bond pads as signal nets above Metal5
open (a `tool:` row in `signoff/pending`). The project's clock report still
misses two of its own targets, `clk` insertion and register skew. The chip is
therefore **not signed off**, and the open items below stand with their
figures.

## Targets and results

Layout figures are from run E8 and its sign-off, the layout of release 1.2
with the earlier pair rule, and from R16, release 1.0's current layout, where
the run column names it; the rows of the release 1.2 bench are those of the
current patches.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 120 MHz at slow, 1.08 V, 125 C with OCV | +0.154 ns WNS, 0 TNS in `func` and `bist`, routed and extracted (met); +3.326 ns at typical | E8 |
| Core clock, release 1.0 | as above | +0.157 ns WNS in `func` and `bist` (met); +3.386 ns at typical | R16 |
| Hold at slow, typical and fast | met | +0.083, +0.083 and +0.023 ns, worst mode at each corner (met) | E8 |
| Hold, release 1.0 | met | +0.100, +0.093 and +0.035 ns (met) | R16 |
| Scan shift at 25 MHz | met | setup +1.388 ns at slow (`rst_n`, the worst shift path); four chains shift in simulation | E8 |
| Board budgets through the pads | TDM 55/60 ns, ring 40/50 ns, status 50 ns, scan 16 ns | met at slow and fast in `func` and `shift` (`doc/pinmap.rst`) | E8 |
| Slew, capacitance, fanout | Liberty limits | 0 pins over at every corner in every mode (met) | E8 |
| Slew, capacitance, fanout, release 1.0 | Liberty limits | 1 pin over: `wire27327/X` drives 306.2 fF at slow against 300 (**open**, `signoff/pending`) | R16 |
| Clock slew | 150 ps at typical | 98.5 ps worst of 7,756 clock pins (met); release 1.0: 78.8 ps of 7,749 | E8, R16 |
| Clock tree | insertion at most 3.0 ns, register skew at most 1.0 ns, SRAM lead 0.3 to 0.7 ns | 3.601 ns and 1.462 ns (open); leads 0.411 to 0.676 ns (met) | E8 |
| Stream frame | at most 1,024 cycles | 781 cycles | release 1.2 bench |
| Busiest hop | at most 16,384 cycles | 13,110 cycles | release 1.2 bench |
| Output against model | bit-exact | bit-exact in the 11 runs of release 1.2's patched bench that compare, the floor rule's 72 and the pair rule's 96 events at the ports included | E8 |
| A tone keeps its frequency through an identity table | specification, section Synthesis (from 60 LSB within 0.1 bin of a centre) | 5,000, 9,000 and 15,000 Hz on bin centres within 5 Hz at the ports (`centred_tones`); 1,497, 2,502 and 5,497 Hz at 60 LSB and 1,497 Hz at 80 LSB within 5.8 Hz (`weak_tones`; E8's RTL: 38 to 70 Hz low) | release 1.2 bench |
| Mutants | 85% overall, 70% in control | 86.7% and 70.0% of release 1.2's patched copy, every survivor in release 1.0's logic | E8 |
| Coverage | 90% of lines and branches | 98.6% and 97.8% of release 1.2's patched copy | E8 |
| Starting utilization | 53% | 53.1% of the frozen core at synthesis (R7); 63.4% at the end | R7, E8 |
| Die and core | square, core-limited, frozen | core 1893.60 x 1893.78 um, die 2658 um square (`flow/outline.mk`), unchanged by the ECO | E8 |
| North-east keep-out | 250 x 250 um empty on every layer | empty on every layer of the final GDS (`make check-keepout`) | E8 |
| Pads | 52, TDM south, ring in west and out east | 52 in pin order, checked; pins unchanged by the ECO | E8 |
| Standard cells | about 51,000 logic cells (corrected from 32,000) | 51,560 logic cells in the patched copy's synthesis (release 1.0: 51,028) | E8 |
| Power | reported | 60.0 mW at typical with the workload's activity (release 1.0: 60.2 mW in R7, 60.19 mW in R16) | E8, R16 |
| Static IR drop | 3% per rail | 0.376% `VDD`, 0.246% `VSS`; release 1.0: 0.378% and 0.246% | E8, R16 |
| DC current density | technology LEF limits | within limits (`make check-current`) | E8 |
| Signals on Metal1 to Metal5 | met | met; sign-off counts the bond pads as nets on TopMetal2 (a `tool:` row) | E8 |
| GDS with seal ring and fill, DRC, LVS | clean | DRC clean with the kit's main and density decks; LVS clean (release 1.0 in R16 too) | E8, R16 |
| ECO size (own goals) | cells added 670, removed 300, resized 40, moved 0, nets rerouted 1,650 (planned before E7 as 600, 300, 40, 0 and 1,500, with 70 cells and 150 nets for the lead by the larger sum planned before E10; reasons in `signoff/lowick_chip-eco1.toml`) | not measured for the current patches; E8, the earlier rule: 647, 295, 2, 2 and 1,740 (cells moved and nets rerouted over these goals); E15's patch step alone: 762 added, 349 removed and 1,233 nets with changed pins, so cells added, cells removed and nets rerouted stand in `signoff/pending` | E8, E15 |
| Strict antenna deck | not part of sign-off | release 1.0: 12 markers on the 2 gates of one delay cell's input, `hold23895/A` on `u_core.stream_frame[0]`, cumulative ratio 201.9 against 200 (**open**; no SRAM input marked; R7 and R10: 44 markers on 10 gates, 8 of them SRAM inputs); E8: 0 markers | R16's GDS, E8's GDS |
| TopMetal2 space beside wide lines (TM2.bR) | the kit's rules | 0 markers on release 1.0's GDS (`make check-tm2-space`; R7 to R15's 4 um ring gap broke it at (1327.92, 361.78) and (1327.92, 2295.56) um) | R16's GDS |
| Extra DRC rules | not part of sign-off | 8,501 markers, 7,168 of them Metal1 pin shapes off grid, 1,329 recommended pad rules, 4 inside the kit's SRAM decoder (listed); the same count for each rule on R7's GDS; not run on E8's | E6's GDS |

Runs are listed in `runs/README.rst`, each with its commit. R7's record is
`runs/route_r7.rst`, R8, a rejected clock tree trial, is
`runs/clock_r8.rst`, and release 1.1's runs are in `runs/release_r10.rst`
(R10, E1), `runs/release_r11.rst` (E2, E3, R11), `runs/release_r12.rst`
(R12, the held-wire trials H1 to H5, E4), `runs/release_e6.rst` (E5, E6) and
`runs/release_r13.rst` (R13, the extra DRC rules on E6's GDS). Release 1.2's
runs are in `runs/release_e7.rst` (R14, E7), `runs/release_e8.rst` (E8),
`runs/release_e10.rst` (E10a, E10b, E11) and `runs/release_e12.rst` (E12).

## RTL freeze

The RTL is frozen at commit `ef6183e`. Synthesis of that commit gives 50,893
logic cells (99,689 with ABC's buffers, which the flow removes) at
`ITERATIONS` = 10. Sized at 53% starting utilization, the core is
1893.60 x 1893.78 um inside a die of 2658 um square, and that outline is now
fixed in `flow/outline.mk`. Later RTL changes need a reason from a report, a
review or a failing test; the one made since is listed under Release 1.0.

## Building

The project needs the tools installed on the IHP SG13G2 development machine:
Yosys with its built-in `read_slang`, OpenROAD and OpenROAD-flow-scripts
(`$FLOW_HOME`), Verilator, Icarus Verilog, KLayout, Python 3 and the `signoff`
command, which is the project's sign-off. The kit is taken from `$PDK_ROOT`.

| Command | What it does |
|---|---|
| `make ci` | the test command: model checks of release 1.0's and release 1.2's vectors, pin map check, `signoff run ... --only lock,design,bench,mutants,coverage`, release 1.2's `--only lock,design,bench`, the flow through placement with its floorplan check, the four-state reset check and `signoff run --early` on the placed database |
| `make signoff` | every stage from synthesis to GDS (the ECO on extracted wires included), the full sign-off run and the project's checks, with each stage's time in `build/flow/stage_times.txt`; the release's sign-off and checks run beside release 1.2's `make eco1`, which is followed by its sign-off (`lowick_chip-eco1`) and the same checks on its layout; `SIGNOFF_RECORD=1` also records the figures of both parts in `runs/signoff.csv`. About 4.7 hours on 8 threads on the machine of R13 and E8 (the release's layout 2.4 hours, `make eco1` 2.0 hours, the ECO's sign-off and checks 0.6 hours), estimated from their step times; on the 2.0 GHz machine of R15 each stage takes about twice as long, about 10 hours in all; not yet run to its end in this order |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `eco`, `gds` | flow stages, each saving its database in `build/flow` |
| `make eco-tree`, `eco-model-check`, `eco-bench` | release 1.2's patched copy in `build/eco1/src`, the model's checks with its vectors, and its bench |
| `make eco1` | release 1.2's ECO on the release's final database (synthesis of the patched copy, patch, placement of new cells, routing of changed nets, repair, timing, finish), each step's time in `build/eco1/stage_times.txt` |
| `make eco1-handoff`, `eco1-antenna-strict` | release 1.2's hand-off views (into `build/handoff-1.2`) and the strict antenna deck with its trace on its GDS |
| `make check-floorplan`, `check-floorplan-final` | hold the placed or final database to the floorplan and scan targets |
| `make reset-xcheck` | four-state reset check of the synthesized netlist in Icarus |
| `make scan-shift` | shifts a pattern through all four scan chains of the routed netlist |
| `make check-keepout` | the keep-out corner is empty on every layer of the final GDS |
| `make check-tm2-space` | the kit's TopMetal2 space beside wide lines (TM2.bR) on the final GDS, measured by the project's own script, since the kit's deck does not find it on a case that breaks it |
| `make check-current` | DC current density of the drop analysis against the technology LEF |
| `make clock-report` | insertion delay, skew, SRAM clock leads and utilization of the final database |
| `make check-pinmap` | pad order and the pin map |
| `make handoff` | the hand-off views of the final database (GDS, LEF, Liberty per corner, netlists, SPEF per corner, SDC per mode), each read back by its consumer |
| `make pinmap-timing`, `power-report` | the pin map's I/O timing and the power note's figures from a sign-off run (`SIGNOFF_OUT`, `SIGNOFF_RUN`) |
| `make drc-extra`, `antenna-strict`, `antenna-trace` | the kit's extra DRC rules (`DRC_TABLES=topmetal2` runs only the tables named) and a stricter antenna deck on the final GDS (not part of sign-off), and the trace of each antenna marker to its pin, net and wires |
| `make formal` | the proof that the one-hot history select equals the multiplexer it replaced |
| `make model-check`, `vectors`, `constants` | the reference model's checks, the bench vectors and the constants package |

Each project check first shows that it fails on a bad input. `build/` is best
made a link to a cache folder before the first run.

## What is closed and what is open

Closed in R7 (release 1.0), again in E3, E6 and R13 (release 1.1) and in E8
(release 1.2):

- the specification (`doc/spec.rst`, with the floor rule and the pair rule),
  the interface (`doc/interface.rst`), the review table
  (`doc/design_review.rst`), the pin map with flat I/O timing
  (`doc/pinmap.rst`, E8's figures), the power note (`doc/power.rst`, R7's
  tables with E6's and E8's figures beside them) and the integration note
  (`doc/integration.rst`);
- the bit-exact reference model with its own checks and the bench vectors of
  every release;
- the RTL, which sign-off's `rtl` check pairs with the final netlist register
  by register (releases 1.1 and 1.2: the patched copy), and the formal proof
  of the one change since freeze;
- the self-checking testbench with mutants at 86.7% overall and 70.0% in
  control logic in every release (release 1.0's six equivalent survivors are
  argued in `runs/mutants_m4.rst`), and coverage in CI;
- setup and hold in every mode at every corner on sign-off's extraction, slew,
  capacitance, fanout and clock slew, in E8 (release 1.0's current layout,
  R16, misses capacitance on one pin, below); the ECO steps route clean and
  their extraction equals sign-off's (E8: +0.154 ns at slow in both);
- the SRAM clock leads, IR drop, current density, DRC with density, LVS,
  antennas (the strict deck too, in E3, E6 and E8), the keep-out, floorplan,
  four-state reset, scan shift on four chains, the pin map, and the hand-off
  views (`make handoff`, `make eco1-handoff`, 13 views each read back).

Open, each with its figure in `signoff/pending` or below:

- release 1.2 with the lead by the larger sum has no signed-off layout. Its
  ECO at fb57a84 (`make signoff` from a clean checkout) missed setup at slow
  by 1.624 ns (`u_core.u_remap.advance_bin_reg[1]` to
  `syn_phase_mem_din[47]`, 37 of 17,228 endpoints in `func` and `bist`) and
  the clock slew limit at typical on 6 of 7,790 clock pins (164.33 ps at
  `u_core.u_remap.advance_sum_reg[8]`), and its `record` check failed against
  E8's row (8,364 excepted endpoints against 8,362, which the lead's RTL sets;
  a row in `signoff/pending` until the lead's first sign-off is recorded).
  The ECO steps now buffer release drivers in setup repair, give far new
  clock pins their own leaf buffer and give the place step more room
  (`runs/release_r16.rst`). Run E16, at these steps on R16's layout, read
  -0.740 ns at slow on its extraction before repair and +0.102 ns on the
  repair's own estimate after it, but -2.113 ns on the extraction after its
  first repair pass, whose legalization had moved one of 86 new or resized
  cells 624.7 um. The repair on extracted wires (`flow/eco.tcl`) now puts the
  cells back and frees more room when a cell moves over 50 um; E16's repair
  step, started again with it, read -1.394 ns after its first pass (no cell
  moved over 80.4 um), so the far move is only part of the cause, and
  its routed repair, its sign-off, its size goals against the
  plan (cells added 670, removed 300, moved 0, nets rerouted 1,650), the
  project's checks on its layout, the hand-off views and the figures of the
  pin map, power and integration notes are still to come; those notes carry
  E8's figures;
- `make signoff` from a clean checkout of one commit has not yet rebuilt
  release 1.2 to its sign-off at the current steps; it takes about 5 hours on
  a machine of R13's or R16's speed;
- release 1.0's layout in R16: one wire buffer, `wire27327`, drives
  306.2 fF at slow against the Liberty limit of 300 fF (a row in
  `signoff/pending`), so R16's sign-off is SIGNOFF FAIL as run and OPEN with
  that row. The repair on extracted wires had split a long net with a
  `sg13g2_buf_1` in its second pass, from an estimate that cannot see the new
  net's wire; its passes now add no buffer weaker than `sg13g2_buf_4` and run
  a third pass when the second leaves a repairable miss. That change has no
  finished layout yet (R17, the release's repair on R16's routed database,
  was started with it);
  the stricter antenna deck (not part of sign-off) still marks one delay
  cell's input, `hold23895/A`, at a cumulative ratio of 201.9 against 200,
  and 63 of the 3,176 SRAM diodes were parted from their pins by the repair's
  buffers;
- sign-off's `routing` check counts the 28 bond pads on TopMetal2 as signal
  nets above Metal5 (a `tool:` row, seen again with signoff 1.6d in R7, R10,
  E3, R13, R14 and E8); no signal wire lies above Metal5, which the project's floorplan
  check (`routing_layers`) shows on the final database;
- the clock report's targets: `clk` insertion 3.601 ns against 3.0 and
  register skew 1.462 ns against 1.0 (E8; R7 3.600 and 1.463 ns; R16 3.616
  and 1.490 ns: between the tree and global routing, the SRAM diodes'
  legalization and the repair after global routing moved 12 tree buffers by
  up to 11.5 um and 38 registers; no run has yet tried to bring R16's figures
  back to R7's), from the
  tree's depth and the separate trees behind the clock gates. Four attempts
  missed them: a buffer every 100 um (R4, 4.05 ns), every 200 um with far
  sinks regrouped (R6, R7), every 400 um (tree stage only), and a trunk with
  delay-balanced trees (R8, skew 1.111 ns but insertion 4.201 ns,
  `runs/clock_r8.rst`);
- the kit's extra DRC rules mark 7,168 Metal1 pin shapes off the 5 nm grid
  inside the kit's SRAM layouts, 1,329 places against recommended pad rules
  and 4 end-cap enclosures inside the kit's 2-port SRAM decoder, on R7's GDS
  and with the same count for each rule on E6's; none is repaired
  (`runs/route_r7.rst`, `runs/release_r13.rst`);
- the floor rule also gates quiet broadband input (white noise at
  20 LSB RMS comes out 15 dB lower than in release 1.0, whose output there was
  its own floor lines); no requirement settles whether that suits listeners
  (review F2);
- the mutant bars are met with no margin in every release (26 of 30 and 14 of
  20); another draw (`--seed 2`) gives 25 of 30, all survivors in release 1.0
  logic;
- not available: scan patterns from ATPG and a fault coverage figure.

## Release 1.2

Release 1.2 adds two rules to the frozen release 1.0, laid out as one ECO on
its final database.

- The floor rule (`doc/spec.rst`, section Floor rule). Release 1.0's output
  carried lines of 16 to 23 LSB at 0, 4, 8 and 12 kHz under a 1,156 Hz tone,
  about 54 dB down and audible in quiet passages. A source bin under
  magnitude 3 is now silent, and target bin 0, where source bin 0 owns it, is
  rotated by that bin's sign.
- The pair rule (section Pair rule). A tone on or near a bin centre left off
  frequency through an identity table, by up to 131 Hz in the model at 300 to
  12,000 LSB and by 72 to 139 Hz at 60 LSB, because the pair lock rebuilt the
  tone's own bin from a weaker neighbour whose stored phase had not followed
  the tone. A locked pair now follows the bin with the larger sum, so the
  tone's own bin advances by the estimate whichever pair it falls in. From
  60 LSB (-55 dBFS) up a tone within 0.1 bin of a centre keeps its frequency
  within 20 Hz in the model checks and at the ports (`weak_tones`).

Release 1.1 had the floor rule alone; its layout (run E6) is rebuilt by
`make signoff` or `make eco1` at commit 4fe8818 (R13), and the held-wire
route trial `flow/eco1_hold.tcl`, which no make target uses, ran at
efdc0dc. Release 1.2 with the earlier pair rule (run E8) is rebuilt by
`make eco1` at commit a9f97dc (E9).

The release's RTL, bench and vectors stay as they are, so that `make signoff`
still rebuilds release 1.0. The changes are kept as patches in `eco/` (RTL,
bench and vectors of each rule), which `make eco-tree` applies to a copy in
`build/eco1/src`, with its own sign-off configuration
`signoff/lowick_chip-eco1.toml` (frozen start at the release's final
database, its own size goals). The layout change is `make eco1`
(`scripts/eco1.sh`): synthesis of the patched copy, the patch into a copy of
the release's final database (changed logic copied with register names kept
and every new cone proved equal to the patched netlist, dead gates removed,
the new flops put on the scan chains, the antenna diodes of
`eco/antenna_pins.txt`, the router's diodes of removed nets kept in place),
placement of the new cells only, routing of the changed nets only, the
release's repair on extracted wires, a timing step that buffers the slowest
gate of each path still near a setup miss (`flow/eco1_timing.tcl`), GDS with
seal ring and fill, and the floorplan check, with a database after each step. The route step runs in two
OpenROAD sessions (`flow/eco1_route.tcl`): the changed nets are routed once
with every other net's wire fixed (`flow/eco1_fix.tcl`), and the router's own
route then clears what that left. `make signoff` runs it once the release's
layout is built, with the ECO's sign-off and the project's checks.

What stands, and which run gave it:

- the model's checks (20, none expected to fail), the patched bench's 12 runs,
  bit-exact against the committed model's vectors where they compare, with
  the `floor_rule` and `pair_rule` runs at the ports, `centred_tones`
  measuring three tones on bin centres and `weak_tones` four tones of 60 and
  80 LSB near bin centres, each within 20 Hz (`make eco-model-check`,
  `make eco-bench`); the base bench passes unchanged on the frozen RTL;
- independent reviews of both rules, F1 to F7 and P1 to P7 in
  `doc/design_review.rst`, and of the pair's lead by the larger sum, P8 to
  P12;
- R14, release 1.0's layout rebuilt on a new machine by the flow's stages
  (2.3 hours on 8 threads), with R10's final database byte for byte; its
  sign-off SIGNOFF OPEN with only the `routing` tool row open and `record` 17
  of 17;
- E8 (`runs/release_e8.rst`), `make eco1` on R14's final database with the
  earlier pair rule: 647 cells added, 295 removed, 1,740 nets rerouted, 0
  router violations; sign-off
  SIGNOFF OPEN with only the `routing` tool row open, `goals`, `frozen`,
  `equiv` and `rtl` passing, setup +0.154 ns, hold +0.023 ns, 60.00 mW; the
  project's checks pass except the clock report; hand-off views read back;
- E12 (`runs/release_e12.rst`), `make eco1` of the lead by the larger sum on
  R14's final database: the compare kept as a module in synthesis and the
  patch step's named stand-ins bring the patch to 659 copied gates (748
  cells added, 349 removed), routed with 0 violations; the repair step stopped
  in its second pass (setup at slow -1.386 ns after the first, four upsized
  buffers not legalised), so no repaired layout exists; E14 added the place
  step's sizing of the new cells (placement at -0.84 ns against E8's -0.91 ns
  on one estimate, -2.319 ns before repair against E8's -1.869 ns) and was
  stopped in its repair step; E15, at the current flow scripts (01fed20), also
  buffers the nets that the patch loads and placed at -0.04 ns on the same
  estimate, and was stopped in its route step;
- E7 (`runs/release_e7.rst`), the ECO's first run, stopped in the repair step
  on a crash of the router's antenna repair, whose cause E8 found and mended;
- release 1.1's layout and records stand as they were: E6, the ECO of record
  (`runs/release_e6.rst`), SIGNOFF OPEN with 29 passed and only the `routing`
  tool row open, `goals`, `frozen`, `equiv` and `rtl` passing, setup
  +0.231 ns, hold +0.023 ns, 59.99 mW; R13 (`runs/release_r13.rst`), `make
  signoff` end to end from a clean clone of 45712b8, which gave R10's and E6's
  databases byte for byte and `record` 17 of 17 in both parts.

## Release 1.0

Release 1.0 holds the RTL, the testbench and model, the flow with its ECO
stage, the sign-off configuration, the documents and the run records. The
hand-off views are built by `make handoff` and are not committed. It is
**not a signed-off release**: the open items above stand. Its release run was
R7, made from a clean checkout of 956d7e6, and R9, R10, R13 and R15 rebuilt
R7's final routed database byte for byte. Its current layout is R16's
(`runs/release_r16.rst`), which changes the core ring's gap and adds the SRAM
diodes; the RTL, constraints and bench are R7's.

Changes since RTL freeze, each with its reason:

- RTL: the history writer's sample select is one-hot with an AND-OR
  selection beside `tdm_rx` (`rtl/hist_ctrl.sv`), because R4 missed setup by
  1.135 ns on `reg_sample` behind a fanout-11 select register; `make formal`
  proves it equal to the multiplexer.
- Floorplan: every unit faces its memories across one channel (R3's worst
  path crossed a macro row), and the die and core are fixed figures of the
  flow's configuration.
- Estimates at every stage take sign-off's RC scaling (x1.12 slow, x0.88
  fast), since R4's stages each read a different slack on the same wires.
- Scan: `scan_out` pads are gated by `test_mode` (R3), and the falling-edge
  TDM flops get their own `scan_en` branch, taken from the pad ahead of the
  hold chain (R4, R6 and R6b).
- Clock tree: far sinks regrouped beside their drivers and SRAM leads set to
  0.5 ns before routing (R4's 269 ps clock edges and 0.80 ns leads); tree
  buffers over 8 loads split and far registers moved under a nearby sink
  buffer in the ECO (R6's fanout of 32 and 194 ps clock pin).
- ECO: extraction as sign-off extracts, each wire kept aside while OpenRCX
  runs (the cause of R4's 117,183 router violations), incremental global
  route, rerouting of changed nets only, slow-net buffers, and a second pass
  on fresh extraction (R6's two SRAM pins with 1.145 ns edges).
- Own fill in the core for the density rules, and decaps before detailed
  routing.
- Core ring gap of 6 um for the kit's TM2.bR, and a diode beside every SRAM
  input and every gate that an SRAM output drives (R16), since R7's 4 um gap
  broke TM2.bR and the strict antenna deck marked SRAM inputs on R7's and
  R10's GDS.
- Bench checks for BIST length, read-only fills and overrun, and the scripts
  for pin map timing, power figures, hand-off views, and the extra DRC and
  strict antenna decks.
- The clock report leaves the SRAM clock pins out by the database's master,
  since the SRAM Liberty views do not mark them as macros (R7's report first
  gave a skew of 1.914 ns from an SRAM pin).
