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

![Placed layout of run r10, with the west strip kept light](runs/polecat_ms_place.png)

**Status: not signed off.** The RTL is frozen at commit db4e792 (implementation
plan, section 8.5). The testbench, constraints and every flow stage to GDS and
the hand-off views are scripted, and CI covers the function checks and the
flow through global placement. Run r08 took the frozen RTL through the clock
tree and global route with no overflow, setup met at SS and hold 52.9 ps short
at FF. Its detailed route (r09) was still running when these figures were
written, with 1,043 markers left after five passes of 25 to 60 minutes, so
there is no routed database, no ECO, no GDS and no full sign-off run of the
layout yet. Run r10 relieved the densest strip of the placement, and its
change is in the flow; its routes have not run.
The figures below come from commits 90afb72 and edb1751 and the runs they
name (runs/runs.rst). CI on clean clones of commits d511e06 and edb1751 with
an empty home passed all nine steps in 22 and 23 minutes, while a detailed
route ran beside it.

## Targets and results

The table lists each target of the specification against the latest measured
figure, with the run or commit that gave it.

| Target | Limit | Measured | Source |
| --- | --- | --- | --- |
| Rename throughput | 6.0 micro-ops per cycle | 6.0 | sign-off `bench` on RTL, commit db4e792 |
| Sequencer throughput | 4.0 micro-ops per cycle | 4.0 | sign-off `bench` on RTL, commit db4e792 |
| Simple-instruction latency | 9 cycles at most | 8 | sign-off `bench` on RTL, commit db4e792 |
| Flow latency | 12 cycles at most | 11 | sign-off `bench` on RTL, commit db4e792 |
| Core clock at SS | 1.176 ns, WNS 0 | r08: +3.4 ps after the tree, 0.0 ps after global route and repair (estimated parasitics). r10: -3.5 ps placed, -1.7 ps after the tree | runs r08 and r10 |
| Hold at FF | 0 | r08: +1.7 ps after the tree, -52.9 ps (TNS -178.4 ps) after global route and repair. r10: +5.4 ps after the tree | runs r08 and r10 |
| Routing overflow | 0 | 0 at global route, 26.6% of resources | run r08 |
| Routed DRC | 0 | not reached: 24,952 markers after the first detailed-route pass and 1,043 after the fifth, route still iterating | run r09 |
| Cells | about 48,000 | 41,859 at synthesis, 46,592 after global route (taps aside) | runs r08 |
| SLVT share | 32% at most | 11.6% at synthesis | synthesis of the frozen RTL |
| Starting utilization | 48% | 47.95% (core 202.50 x 126.63 um) | floorplan of the frozen RTL |
| Static IR drop | 2.4% at full load | routed figure open; floorplan estimate 3.70% with four bumps a rail (r04), now six a rail | runs r04, commit f9fe132 |
| Idle power | 15% of full load | not measured (needs the routed database) | open |
| Simple-only sequencer power | 10% of its full-load figure | not measured (needs the routed database) | open |
| Store macros enabled per cycle | 4 at most | assertion in `microcode_store` in every bench run; mean 1.95 a cycle in full load on the placed netlist | bench, `make power` on r08 placement |
| Line and branch coverage | 90% | 99.5% and 99.3% | sign-off `coverage`, commit db4e792 |
| Mutants caught | 85% and 70% | 97% and 100% (29 of 30, 20 of 20) | sign-off `mutants`, commit db4e792 |

The sign-off checks run so far on intermediate databases of run r08 (each
with its own output folder, `-D layout=` naming the stage):

| Check | Database | Result |
| --- | --- | --- |
| lock, design, bench, coverage, mutants, size | RTL and synthesis | pass |
| equiv | clock tree (7_cts) | pass, with `scan_en` = 0 |
| structure | clock tree | pass, 29 AHB inputs listed as unread |
| crossings | placement and clock tree | pass, 8 of 8 |
| gatesim | clock tree | pass, 22 of 22 |
| rtl | clock tree | fail: registers proved, 5 differences in the random runs (pending row, see below) |
| early (constraints, taps) | global placement | pass |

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
| `make cts`, `make groute`, `make route`, `make eco`, `make finish`, `make gds` | Clock tree and its repair, global route, detailed route, routed ECO, fill and the final database, and GDS, each stage to its own database in `build/pnr/` |
| `make views` | Hand-off views of the final database in `build/views/`: GDS, LEF, netlist, SDC, and SPEF and Liberty for each corner |
| `make signoff` | Everything from a clean checkout to GDS, the views, the full `signoff run`, power, targets, scan shift on the routed netlist and the four-state simulation, with a pass or fail line for each |
| `make bumps` | Bump feed points of the sign-off IR check, written into `signoff/` |
| `make drop` | Drop analysis of the floorplanned grid at the bumps |
| `make power`, `make targets` | Workload power ratios and the targets that the sign-off command does not judge, on the final database |
| `tests/clock/clock_report.tcl` | Skew, insertion delay, gate arrivals and port registers against the mean at SS and FF (`openroad -no_init -exit`, database in `ODB`) |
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

- Detailed routing of the r08 database (run r09) had not finished when this
  was written: the first pass took 44 minutes and left 24,952 markers (7,308
  end-of-line keep-outs on M2), the second took an hour and left 6,179, the
  third 46 minutes and left 5,299, the fourth 34 minutes and left 1,542, the
  fifth left 1,043. The routed ECO (split slow clock leaves, one tie cell
  for each tie load, hold repair), fill, GDS, the hand-off views and the
  full `signoff run` follow it, so slack, electrical, routing, antenna,
  power, IR, DRC and LVS of the layout are not known yet. The strip within
  12 um of the west edge holds 5,319 cells (801 input buffers, 2,190 hold
  buffers of the decode-group inputs, 1,077 flip-flops) at the highest
  density of the core. A partial blockage over that strip during global
  placement (run r10, now in the flow) took the flip-flops in it from 1,076
  to 316 and placed setup from -51.2 to -3.5 ps; after its tree the strip
  holds half the cells of r08 (2,646 against 5,317) with 2,794 hold buffers
  in all, setup -1.7 ps at SS and hold +5.4 ps at FF. Its routes have not
  run.
- Hold at FF is 52.9 ps short after global route, on template registers of
  `u_complex` whose clock leaves spread over 52 x 18 um and reach 387 ps of
  slew against 320 ps; 56 slew misses remain, most on those leaves and on
  one tie net of 69 pins. The ECO stage is written for them and has not run.
- The sign-off `rtl` comparison fails in its random runs on bit 4 of the
  dst, src1 and src2 fields: registers without reset that only ever load 0
  fold to constants in the RTL reading and stay flip-flops in the unit-kept
  netlist. A reset start cannot reach the difference (a one-off induction
  run, not part of the project scripts). It stands in `signoff/pending`;
  narrowing those registers is the RTL change it calls for.
- The root gates are not at one depth: the input capture gates are clocked
  at 262 ps and the output root gate at 136 ps (r08, SS).
- The power targets, the SLVT share and utilization of the final database,
  the scan shift of the routed netlist and the routed IR drop wait for the
  routed database.
- One mutant survives: a queue bank's write clock gate held open, which costs
  power only and cannot be seen at the ports.
- The AHB-Lite address phase is decoded ahead of its registers, the one
  departure from the capture rule (implementation plan, section 8.5).
- No limit of the specification was found to misstate the requirements.

## Continuous integration

`.ci/run` checks the installed tools, sets an empty home and runs `make
test`, which is `tests/ci.sh`: the model's unit tests, `signoff run --only
lock,design,bench,coverage,mutants`, the bench at three simple decoders,
synthesis, floorplan to global placement, `signoff run --early` on the
placed database, the floorplan check, scan shift through all 16 chains and
the four-state simulation.
