# Polecat-MS

Polecat-MS is the micro-op sequencer, merge and micro-op queue of a six-wide
x86 decoder. It takes decode groups of up to six instructions from the length
decoder, decodes simple instructions in five simple decoders, expands template
and microcoded instructions through a complex decoder and a four-wide
microcode sequencer (2,048 lines in eight 256x64 macros), merges the
micro-ops in program order and writes them into a 384-entry queue of six
64x64 1R1W macros, which rename reads six per cycle under credits. A 32-bit
AHB-Lite port on its own clock loads the microcode store, the patch table and
runs memory BIST. The block is implemented flat in ASAP7 at 850 MHz.

![Placed layout](runs/polecat_ms_place.png)

**Status: not signed off.** The RTL, testbench, constraints and the flow
through placement exist. Clock tree, routing and the full sign-off run are in
progress and listed as open below.

## Targets and results

The table lists each target of the specification against the latest measured
figure, with the run or commit that gave it.

| Target | Limit | Measured | Source |
| --- | --- | --- | --- |
| Rename throughput | 6.0 micro-ops per cycle | 6.0 | bench `full_load` on RTL, commit 52cbdf1 |
| Sequencer throughput | 4.0 micro-ops per cycle | 4.0 | bench `full_load` on RTL, commit 52cbdf1 |
| Simple-instruction latency | 9 cycles at most | 8 | bench `latency` on RTL, commit 52cbdf1 |
| Flow latency | 12 cycles at most | 11 | bench `latency` on RTL, commit 52cbdf1 |
| Core clock at SS | 1.176 ns, WNS 0 | -131.7 ps placed (r02) | runs/runs.rst |
| Cells | about 48,000 | 41,031 | synthesis at commit af18c37 |
| SLVT share | 32% at most | 12.0% at synthesis | synthesis at commit af18c37 |
| Starting utilization | 48% | 44.5% (r02) | runs/runs.rst |
| Static IR drop | 2.4% at full load | not measured on a routed database | open |
| Idle power | 15% of full load | not measured | open |
| Simple-only sequencer power | 10% of its full-load figure | not measured | open |
| Store macros enabled per cycle | 4 at most | held by an assertion in every bench run | `microcode_store` |
| Line and branch coverage | 90% | 99.2% and 98.9% | sign-off `coverage`, commit 52cbdf1 |
| Mutants caught | 85% and 70% | 90% and 90% | sign-off `mutants`, commit 52cbdf1 |

## Running

The sign-off command `signoff` is the project's sign-off, and only its
SIGNOFF PASS signs the block off. The project needs the tools of the machine
image: `signoff`, OpenROAD with OpenROAD-flow-scripts, Yosys, Verilator,
Icarus Verilog, KLayout and Python 3. No package is installed from a
registry.

| Command | What it does |
| --- | --- |
| `make test` | The continuous-integration checks: reference model, sign-off function checks, the bench at three simple decoders, synthesis, floorplan to global placement, the early sign-off check and the floorplan check |
| `make synth` | Synthesis of `rtl/` to `build/synth/polecat_ms.v` |
| `make place` | Floorplan, scan swap, power grid, placement and scan stitching to `build/pnr/6_place.odb` |
| `make scan-shift` | Scan shift simulation through every chain |
| `make four-state` | Four-state reset simulation in Icarus |

## Repository

| Folder | Contents |
| --- | --- |
| `doc/` | Interface datasheet, implementation plan, unit plan, design review, verification and integration notes |
| `rtl/` | SystemVerilog RTL, one module per file |
| `model/` | Python reference model and the generator of `tests/cases/` |
| `tb/` | Top-level testbench and the macro and clock-gate models |
| `constraints/` | SDC for the functional and scan shift modes |
| `flow/` | Synthesis settings and the layout stages |
| `signoff/` | Sign-off configuration, locked limits and open items |
| `tests/` | Generated bench cases, scan and four-state checks, CI steps |
| `runs/` | Table and records of the implementation runs |

## Open items

- Placed setup timing at SS misses by 131.7 ps (r02), in the steering
  logic of D1. The restructured decode cluster gives +214.5 ps at synthesis
  and is being placed.
- Starting utilization is 44.5% against 48%, because the store band was fixed
  at 45% of the width.
- Clock tree, routing, ECO, GDS and the full sign-off run are not done.
- Power figures for the three workloads and the routed IR drop are not
  measured.
