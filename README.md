# Lowick-NFC

Lowick-NFC is a 16-stream nonlinear frequency-compression audio processor for
classroom and TV streamers. Each stream's spectrum is analysed every 8 samples,
moved to the listener's own frequency map and resynthesized by overlap-add.
Audio enters and leaves on 4-lane TDM ports and configuration arrives on a
daisy-chained register ring. The chip `lowick_chip` is one flat level in IHP
SG13G2: a QFN-52 pad ring, nine SRAMs and the core, clocked at 120 MHz.

![routed chip](runs/route_r4.png)

The picture shows the routed chip of run R4 with its seal ring and fill (pad
ring, five SRAM rows, the empty north-east keep-out). The design is **not
signed off**. R4 is a `make signoff` run from a fresh checkout. Its full sign-off run
(`runs/signoff_r4.txt`, verdict SIGNOFF OPEN) passed the function, equivalence,
RTL comparison, gate-level simulation, coverage, mutants, crossings, grid, IR
drop, power, port budget, DRC (density included) and LVS checks, and failed
routed setup (-1.135 ns on 22 endpoints), hold (-0.082 ns on a few endpoints),
data and clock slew and capacitance. Three SRAMs lead their registers by
0.75 to 0.80 ns against the project's 0.3 to 0.7 ns window. Each miss is listed in `signoff/pending`
with its figure, and `runs/route_r4.rst` traces it.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 120 MHz at slow, 1.08 V, 125 C with OCV | -1.135 ns WNS, -7.65 ns TNS on 22 endpoints, routed and extracted (open); -0.12 ns at global route | R4 |
| Hold at slow and fast | met | -0.055 ns slow, -0.082 ns fast, 1 to 4 endpoints (open) | R4 |
| Scan shift at 25 MHz | met | -0.145 ns on 5 endpoints from `scan_en` (open); recovery and outputs met; four chains shift in simulation | R4 |
| Board budgets through the pads | TDM 55/60 ns, ring 40/50 ns, status 50 ns, scan 16 ns | met at every corner, read from the clock pin | R4 |
| Stream frame | at most 1,024 cycles | 780 cycles | R4 bench |
| Busiest hop | at most 16,384 cycles | 13,094 cycles | R4 bench |
| Output against model | bit-exact | bit-exact on every slot of 200 frames, 16 streams | R4 bench |
| Mutants | 70% overall and in control | 26 of 30, 14 of 20 | M3 |
| Coverage | 90% of lines and branches | met | R4 |
| Starting utilization | 53% | 53% as sized from synthesis; 62% at the end | R4 |
| Die and core | square, core-limited | core 1893.60 x 1893.78 um, die 2658 um square | R4 |
| North-east keep-out | 250 x 250 um empty on every layer | empty on every layer of the final GDS (`make check-keepout`) | R4 |
| Pads | 52, TDM south, ring in west and out east | 52 in pin order, checked | R4 |
| Standard cells | about 32,000 (estimate) | 50,893 logic cells with `ITERATIONS` = 10 (99,689 with ABC buffers) | R4 |
| Static IR drop | 3% per rail | 0.40% VDD, 0.24% VSS | R4 |
| DC current density | technology LEF limits | worst supply segment at 4.2% of its limit (Metal4, `make check-current`) | R4 |
| Signals on Metal1 to Metal5 | met | met; sign-off counts the bond pads as nets on TopMetal2 (a `tool:` row) | R4 |
| GDS with seal ring and fill, DRC, LVS | clean | DRC clean with the kit's main and density decks; LVS clean (26 of 26) | R4 |

Runs are listed in `runs/README.rst`, each with its commit. R4's record is
`runs/route_r4.rst`.

## RTL freeze

The RTL is frozen at commit `ef6183e`. Synthesis of that commit gives 50,893
logic cells (99,689 with ABC's buffers, which the flow removes) at
`ITERATIONS` = 10. Sized at 53% starting utilization, the core is
1893.60 x 1893.78 um inside a die of 2658 um square, and that outline is now
fixed. Later RTL changes need a reason from a report, a review or a failing
test.

## Building

The project needs the tools installed on the IHP SG13G2 development machine:
Yosys with its built-in `read_slang`, OpenROAD and OpenROAD-flow-scripts
(`$FLOW_HOME`), Verilator, Icarus Verilog, KLayout, Python 3 and the `signoff`
command, which is the project's sign-off. The kit is taken from `$PDK_ROOT`.

| Command | What it does |
|---|---|
| `make ci` | the test command: model checks, pin map check, `signoff run ... --only lock,design,bench,mutants,coverage`, the flow through placement with its floorplan check, the four-state reset check and `signoff run --early` on the placed database |
| `make signoff` | every stage from synthesis to GDS, the full sign-off run and the project's checks, with each stage's time in `build/flow/stage_times.txt` (about 2.5 hours on 8 threads) |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `eco`, `gds` | flow stages, each saving its database in `build/flow` |
| `make check-floorplan`, `check-floorplan-final` | hold the placed or final database to the floorplan and scan targets |
| `make reset-xcheck` | four-state reset check of the synthesized netlist in Icarus |
| `make scan-shift` | shifts a pattern through all four scan chains of the routed netlist |
| `make check-keepout` | the keep-out corner is empty on every layer of the final GDS |
| `make check-current` | DC current density of the drop analysis against the technology LEF |
| `make clock-report` | insertion delay, skew, SRAM clock leads and utilization of the final database |
| `make check-pinmap` | pad order and the pin map |
| `make model-check`, `vectors`, `constants` | the reference model's checks, the bench vectors and the constants package |

Each project check first shows that it fails on a bad input. `build/` is best
made a link to a cache folder before the first run.

## What is closed and what is open

Closed:

- the specification (`doc/spec.rst`), the interface (`doc/interface.rst`), the
  review table (`doc/design_review.rst`) and the pin map (`doc/pinmap.rst`);
- the bit-exact reference model with its own checks and the bench vectors;
- the RTL, frozen at `ef6183e`, which sign-off's `rtl` check now pairs with
  the final netlist register by register;
- the self-checking testbench, eight runs, all passing, with mutants at 26 of
  30 and 14 of 20 in control logic, and coverage in CI;
- scan on four chains of 1,932 to 1,933 flops, shifted through in simulation,
  the clock tree within the fanout limit with port skew met, routing with
  no overflow and no router violations, and the GDS with seal ring and fill;
- the project's checks, each shown to fail on a bad input: four-state reset,
  scan shift, keep-out, current density, clock report, floorplan and pin map.

Open, each with its figure in `signoff/pending`:

- routed setup in the history writer's sample selection, a few hold
  endpoints at the overlap-add engine, shift setup from `scan_en`, slew and
  capacitance on long nets and clock slew on 53 pins: these are what the ECO
  stage on extracted wires was written to repair, and its routing does not
  converge yet (117,183 violations after the first pass, cause not found);
- SRAM clock leads of 0.52 to 0.80 ns after routing, three of them above the
  0.3 to 0.7 ns window of `make clock-report`;
- sign-off's `routing` check counts the 28 bond pads as signal nets above
  Metal5 (`tool:` row); no signal wire lies above Metal5;
- a listed model miss: tones of 16 to 19 LSB at 0, 4, 8 and 12 kHz from
  fixed-phase floor bins (`model/test_model.py`);
- not run: the kit's extra DRC rules and its stricter antenna deck.
