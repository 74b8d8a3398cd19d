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
through detailed placement and scan stitching are done and checked in CI.
The clock tree (r05) and global route (r06) are built. The first detailed
route (r07) left 29,371 markers after its first pass of 54 minutes and had
not converged, so no routed database, GDS or full sign-off run exists. The
figures below come from commit a47caaa and the runs they name
(runs/runs.rst). CI on a clean clone passed all nine steps in 22 minutes at
commit b0a2f48.

## Targets and results

The table lists each target of the specification against the latest measured
figure, with the run or commit that gave it.

| Target | Limit | Measured | Source |
| --- | --- | --- | --- |
| Rename throughput | 6.0 micro-ops per cycle | 6.0 | bench `full_load` on RTL, commit 52cbdf1 |
| Sequencer throughput | 4.0 micro-ops per cycle | 4.0 | bench `full_load` on RTL, commit 52cbdf1 |
| Simple-instruction latency | 9 cycles at most | 8 | bench `latency` on RTL, commit 52cbdf1 |
| Flow latency | 12 cycles at most | 11 | bench `latency` on RTL, commit 52cbdf1 |
| Core clock at SS | 1.176 ns, WNS 0 | -2.0 ps placed (r03); -10.3 ps, TNS -17.9 ps after global route and repair | runs r03 and r06 |
| Hold at FF | 0 | -9.3 ps, TNS -21.4 ps after global route and repair | run r06 |
| Routing overflow | 0 | 0 at global route, 27% of resources | run r06 |
| Cells | about 48,000 | 41,031 | synthesis in run r03 |
| SLVT share | 32% at most | 12.0% at synthesis | synthesis in run r03 |
| Starting utilization | 48% | 48% (core 202.07 x 126.36 um) | run r03 |
| Static IR drop | 2.4% at full load | 3.70% aligned bumps, 2.40% shifted, floorplan estimate at 75 mW | commit 5d4f517; routed figure open |
| Idle power | 15% of full load | not measured | open |
| Simple-only sequencer power | 10% of its full-load figure | not measured | open |
| Store macros enabled per cycle | 4 at most | held by an assertion in every bench run | `microcode_store` |
| Line and branch coverage | 90% | 99.4% and 99.3% | sign-off `coverage`, commit 6e12a77 |
| Mutants caught | 85% and 70% | 97% and 95% (29 of 30, 19 of 20) | sign-off `mutants`, commit 6e12a77 |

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
| `make cts`, `make groute`, `make route`, `make eco`, `make finish` | Clock tree, global route, detailed route, routed ECO, fill and GDS, each stage to its own database in `build/pnr/` |
| `make drop` | Drop analysis of the floorplanned grid at the bumps |
| `make power`, `make targets` | Workload power ratios and the targets that the sign-off command does not judge, on the final database |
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

- Setup at SS misses by 10.3 ps and hold at FF by 9.3 ps after global route
  and repair (r06). Detailed routing did not converge in its first run (r07:
  29,371 markers after the first pass, half of them on M2), so the routed
  ECO, the final database and sign-off timing do not exist yet.
- The clock tree needs 8,308 hold buffers (r05), most on the decode-group
  inputs and the store macro inputs.
- The full `signoff run`, `make signoff`, the hand-off views (LEF, Liberty,
  SPEF), the routed IR drop, the three workload powers and RTL freeze are
  not done.
- The floorplan-stage drop estimate is over 2.4% with the bump grid aligned
  to the die (3.70% on VSS). The routed figure from the sign-off `ir` check
  decides.
- One mutant survives: a queue bank's write clock gate held open, which costs
  power only and cannot be seen at the ports.
- Clock tree, routing, ECO, GDS and the full sign-off run are not done.
- Power figures for the three workloads and the routed IR drop are not
  measured.
