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

![Routed layout of run r11, fill and supply straps hidden](runs/polecat_ms_layout.png)

**Status: not signed off.** The RTL is frozen at commit db4e792 (implementation
plan, section 8.5). Run r11 took the frozen RTL through every stage to a
routed, filled database and its GDS, and the full `signoff run` judged it:
SIGNOFF FAIL, 22 checks passed and 7 failed (rtl, routing, drc, slack,
clocks, electrical, record). Each miss but two stands in `signoff/pending`
with its figure: the `rtl` failure is the pending row of the earlier
comparison, which this run no longer needs (the row is removed), and the
`record` failure is this run's figures not yet in `runs/signoff.csv`, which a
second run with `--record` wrote. The figures below come from commit 347666c
and the runs they name (runs/runs.rst, runs/r11_route.rst); the full
sign-off run read `-D layout=final_route`, the routed database of r11
finished with fill without ECO (`make finish FINISH_STAGE=9_route`).

Run r12 (runs/r12_eco.rst, commit e773852 and later) mended the routed ECO
stage, whose router had met over 800,000 markers: extraction now runs in a
session that never writes the database, and only the changed nets keep
guides. Its repair split the 22 slow clock leaves, moved three delay chains
below their clock gates and repaired setup, hold and slew on the extracted
r11 database; its route of the 2,425 changed nets left 286 router markers
after two passes and no `Rect Only` marker, and its third pass stopped on
two pins without access point (DRT-1231). `make finish` now starts from the
ECO's database (`FINISH_STAGE=10_eco`). CI on a clean clone of commit
347666c with an empty home passed all nine steps in 22 minutes; the later
commits change the layout stages after detailed route, the pending list,
the records and this file.

## Targets and results

The table lists each target of the specification against the latest measured
figure, with the run or commit that gave it.

| Target | Limit | Measured | Source |
| --- | --- | --- | --- |
| Rename throughput | 6.0 micro-ops per cycle | 6.0 | sign-off `bench`, run r11 |
| Sequencer throughput | 4.0 micro-ops per cycle | 4.0 | sign-off `bench`, run r11 |
| Simple-instruction latency | 9 cycles at most | 8 | sign-off `bench`, run r11 |
| Flow latency | 12 cycles at most | 11 | sign-off `bench`, run r11 |
| Core clock at SS | 1.176 ns, WNS 0 | -24.1 ps (10 endpoints, TNS -87.4 ps), extracted | sign-off `slack`, run r11 |
| Hold at FF | 0 | -8.6 ps (99 endpoints, TNS -345 ps) in func and shift | sign-off `slack`, run r11 |
| Routing overflow | 0 | 0 at global route, 26.0% of resources | run r11 |
| Routed DRC | 0 | 592 router markers (568 Rect Only on double-width clock trunks, 24 spacing); deck: 311 markers in 59 of 294 windows (width W.3 and bend AUX.3 rules at the same trunks) | sign-off `routing` and `drc`, run r11 |
| LVS | clean | pass (metal and vias traced to the cells' pins; the macros are black boxes) | sign-off `lvs`, run r11 |
| Clock slew at registers (TT) | 60 ps | 361 ps, 327 of 4,796 pins over | sign-off `clocks`, run r11 |
| Port register skew | 58.8 ps | 100.3 ps SS, 105.2 ps FF (u_queue/rn_uop) | sign-off `clocks`, run r11 |
| Skew and insertion of core_clk | (reported) | skew 143.3 ps SS, 140.5 ps FF; mean insertion 401.4 ps SS, 236.2 ps FF; port registers -23.9 to +100.3 ps SS from the mean, 67 outside +-30 ps | `tests/clock/clock_report.tcl`, run r11 |
| Cells | about 48,000 | 41,859 at synthesis, 46,049 routed (taps, fill and macros aside) | runs r08 and r11 |
| SLVT share | 32% at most | 8.9% of the routed database and netlist | `make targets`, run r11 |
| Starting utilization | 48% | 47.95% (core 202.50 x 126.63 um) | `make targets`, run r11 |
| Static IR drop | 2.4% at full load | 1.23% (8.6 mV) at the six bumps of each rail, routed; floorplan estimate 2.50% (pending) | sign-off `ir` and `make targets`, run r11 |
| Full-load power | (reported) | 54.2 mW (cells and macros, macros at the specification's adder) | sign-off `power`, run r11 |
| Idle power | 15% of full load | 11.1% of cell power (1.188 against 10.665 mW) | `make power`, run r11 |
| Simple-only sequencer power | 10% of its full-load figure | 22.2% (0.134 against 0.604 mW), pending | `make power`, run r11 |
| Store macros enabled per cycle | 4 at most | mean 1.95 in full load, 0 in simple-only and idle; assertion in every bench run | `make power`, run r11 |
| Line and branch coverage | 90% | 99.5% and 99.3% | sign-off `coverage`, run r11 |
| Mutants caught | 85% and 70% | 97% and 100% (29 of 30, 20 of 20) | sign-off `mutants`, run r11 |

The full sign-off run of the r11 routed database, check by check:

| Check | Result |
| --- | --- |
| lock, size, design, bench, coverage, mutants, structure, crossings, equiv, gatesim | pass |
| rtl | registers proved, random runs without a difference; failed only because its pending row had nothing under it (removed) |
| placement, macros, grid, lvs, parasitics, corners, sdc, constrained, exceptions, goals | pass |
| power, ir | pass: 54.2 mW, 1.23% drop |
| routing | fail: 592 markers (pending) |
| drc | fail: 311 markers in the sampled windows (pending) |
| slack | fail: setup -24.1 ps SS, hold -8.6 ps FF (pending) |
| clocks | fail: clock slew 361 ps at TT, port skew 105.2 ps (pending) |
| electrical | fail: 85 slews over 320 ps at SS (pending) |
| record | fail: the run had no `--record`; a second run (placement, routing, power, slack, constrained, exceptions) recorded the figures |
| antenna, levels, frozen, rebuilt, faults | not applicable (no antenna rules in the kit, no hardened block, nothing frozen, no rebuilt view, no fault list) |

The project's own checks on the same database: scan shift of the routed
netlist through all 16 chains, 20 of 20 pass; four-state simulation, 23 of
23 pass; `make targets` passes SLVT and utilization and fails the floorplan
drop estimate (pending); `make power` passes 11 of 12 (the simple-only
sequencer ratio is pending); the clock report fails its port window
(pending). The views script wrote the hand-off LEF, netlist, SDC, and SPEF
and Liberty of each corner (each corner in its own session) from the same
database; the GDS is the one that the sign-off read.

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
| `make cts`, `make groute`, `make route`, `make eco`, `make finish`, `make gds` | Clock tree and its repair, global route, detailed route, routed ECO (extraction in its own session, repair to `10_1_eco.odb`, route of the changed nets to `10_eco.odb`), fill and the final database, and GDS, each stage to its own database in `build/pnr/`; `make finish` starts from `FINISH_STAGE` (`10_eco` by default, `9_route` for the database without ECO) |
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

- Clock trunks: the tree stage routes 268 trunk nets at twice the width and
  spacing. Twice the minimum width is itself barred on M4 to M7 (W.3), and
  where such a wire meets a via or pin of the plain width the shape is no
  rectangle: these give 568 of the 592 router markers and all 311 deck
  markers. The routed ECO stage sets the rule's width to the layers' own
  and routes the trunks again; the tree stage itself should create the rule
  with the double spacing alone.
- The routed ECO stage (run r12) routes the changed nets alone now, but
  each of its passes reads the whole die (29 and 37 minutes for the first
  two), and its third pass stopped with DRT-1231 on two u_input register
  pins that had lost their access points; the stage is capped at two
  passes, which leave 286 router markers (102 shorts on M2).
- Timing of the routed database without ECO: setup -24.1 ps at SS on 10
  endpoints (store macro read data to the next macro's clock-gate enable),
  hold -8.6 ps at FF on 99 endpoints, 85 slew misses at SS (u_queue bank
  write data and the u_queue/rn_uop clock leaves).
- Clock tree: clock slew at the registers reaches 361 ps at TT against the
  sign-off bar of 60 ps (327 pins over); the tree was built to the Liberty
  limit of 320 ps with BUFx12 leaves at the tree builder's default
  clustering. Port registers of
  u_queue/rn_uop sit up to 105 ps after the mean. The root and capture gate
  rows of the clock report came out empty on the routed database, so the
  gates' depth is not read there (r08: capture gates 262 ps, output root
  gate 136 ps at SS).
- Detailed routing takes 3 h 21 min on fourteen threads (nine passes,
  26.7 GB), most of it in the first three passes.
- The sequencer's simple-only power is 22.2% of its full-load figure
  against 10%: its floor with the root gate closed (0.134 mW, the same when
  idle) is above the target, so the target needs less leakage or fewer
  ungated clock pins there.
- The floorplan-stage drop estimate reads 2.50% on VSS with six bumps; the
  routed sign-off IR check reads 1.23%.
- The `rtl` comparison passed its random runs on this netlist, but the cause
  of the earlier five differences stays: bit 4 of the dst, src1 and src2
  fields sits in registers without reset that only ever load 0, which the
  RTL reading folds to constants and the unit-kept netlist keeps as
  flip-flops that a random start can set (a reset start cannot reach it).
  Narrowing those registers is the RTL change this calls for, with a new
  layout.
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
