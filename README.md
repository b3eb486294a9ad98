# Lowick-NFC

Lowick-NFC is a 16-stream nonlinear frequency-compression audio processor for
classroom and TV streamers. Each stream's spectrum is analysed every 8 samples,
moved to the listener's own frequency map and resynthesized by overlap-add.
Audio enters and leaves on 4-lane TDM ports and configuration arrives on a
daisy-chained register ring. The chip `lowick_chip` is one flat level in IHP
SG13G2: a QFN-52 pad ring, nine SRAMs and the core, clocked at 120 MHz.

![routed chip](runs/route_r1.png)

The picture shows the routed chip of run R1 (pad ring, five SRAM rows, the
empty north-east keep-out). The design is **not signed off**. The first full
sign-off run (R1) passed the function, equivalence, gate-level simulation,
coverage, crossings, grid, IR drop and LVS checks, and failed routed timing,
slew, clock slew, port budgets, the RTL comparison and three fill density rules,
each listed in `signoff/pending`.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 120 MHz at slow, 1.08 V, 125 C with OCV | +0.021 ns WNS placed (P3); -3.433 ns routed and extracted (open) | P3, R1 |
| Hold at slow and fast | met | -0.224 ns slow, -0.086 ns fast, 38 endpoints at one SRAM port (open) | R1 |
| Stream frame | at most 1,024 cycles | 780 cycles | B2 |
| Busiest hop | at most 16,384 cycles | 13,094 cycles | B2 |
| Output against model | bit-exact | bit-exact on every slot of 200 frames, 16 streams | B2 |
| Mutants | 26 of 30 overall, 14 of 20 in control | 26 of 30, 13 of 20 (open) | M2 |
| Starting utilization | 53% | 53% as sized from synthesis; 58.4% placed, after the scan flop swap | P3 |
| Die and core | square, core-limited | core 1892.6 x 1893.8 um, die 2658 um square | P3 |
| North-east keep-out | 250 x 250 um empty on every layer | empty after placement | P3 |
| Pads | 52, TDM south, ring in west and out east | 52 in pin order, checked | P3 |
| Standard cells | about 32,000 (estimate) | 51,109 logic cells with `ITERATIONS` = 10 (100,159 with ABC buffers) | P3 |
| Static IR drop | 3% per rail | 0.30% VDD, 0.24% VSS | R1 |
| GDS with seal ring and fill, DRC, LVS | clean | LVS clean; DRC clean but for the Activ, GatPoly and metal fill density rules (open) | R1 |

Runs are listed in `runs/README.rst`, each with its commit.

## Building

The project needs the tools installed on the IHP SG13G2 development machine:
Yosys with its built-in `read_slang`, OpenROAD and OpenROAD-flow-scripts
(`$FLOW_HOME`), Verilator, Icarus Verilog, KLayout, Python 3 and the `signoff`
command, which is the project's sign-off. The kit is taken from `$PDK_ROOT`.

| Command | What it does |
|---|---|
| `make ci` | the test command: model checks, `signoff run ... --only lock,design,bench,mutants`, the flow through placement with its floorplan check, and `signoff run --early` on the placed database |
| `make model-check` | the reference model's own checks |
| `make vectors`, `make constants` | rebuild the bench vectors and the constants package from the model |
| `make bench` | the testbench through the sign-off command |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `gds` | flow stages, each saving its database in `build/flow` |
| `make check-floorplan` | holds the placed database to the floorplan targets |
| `make early` | `signoff run --early` on the placed database |

`build/` is best made a link to a cache folder before the first run.

## What is closed and what is open

Closed:

- the specification (`doc/spec.rst`), the interface (`doc/interface.rst`), the
  review table (`doc/design_review.rst`) and the pin map (`doc/pinmap.rst`);
- the bit-exact reference model with its own checks and the bench vectors;
- the full RTL at `ITERATIONS` = 10, bit-exact to the model on every slot of the
  workload run, also as Yosys reads it;
- the self-checking testbench, eight runs, all passing (run B2);
- constraints for `func`, `shift` and `bist`, early sign-off PARTIAL with lock,
  sdc, constrained and exceptions passing;
- a placed chip with scan flops on the planned floorplan, WNS +0.021 ns, that
  passes the floorplan check (run P3);
- the project's four-state reset check of the synthesized netlist and the pin
  map check, each shown to fail on a bad input.

Open, each with its figure in `signoff/pending` or `runs/`:

- mutants in control logic: 13 of 20 caught against a bar of 14 (run M2); the
  seven survivors and why no allowed stimulus shows them are listed in
  `signoff/pending`;
- routed timing (R1): setup -3.433 ns in the FFT multiplier, whose nets cross
  the `fft_buf0` row, hold -0.224 ns at one SRAM port, shift-mode recovery and
  `tdm_dout`, slew and clock slew, port budgets read at the pad edge; the cause
  and the next layout changes are in `runs/route_r1.rst`;
- the RTL comparison of 30 accumulator registers, fill density, and the
  project's scan shift simulation, clock offset, keep-out and current density
  scripts;
- a listed model miss: tones of 16 to 19 LSB at 0, 4, 8 and 12 kHz from
  fixed-phase floor bins (`model/test_model.py`).
