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

![Routed ECO layout of run r12, fill and supply straps hidden](runs/polecat_ms_layout.png)

**Status: not signed off.** The RTL is frozen at commit db4e792 (implementation
plan, section 8.5). Run r12 (runs/r12_eco.rst) took the routed database of
run r11 through the routed ECO stages (repair, then a route of the 2,425
changed nets capped at two passes), fill and GDS, and the full `signoff
run` judged it: SIGNOFF FAIL, 22 checks passed; failed: routing (210 rule
markers, 110 shorts), lvs (102 shorts, the same unfinished router shorts),
slack (setup -1.1 ps SS at 2 endpoints, hold -7.6 ps FF at 4), clocks (port
skew 59.5 ps against 58.8 ps at one register); open under their pending
rows: drc (8 markers) and electrical (18 slews at SS). The stale pending
rows of r11 that the run named (Rect Only, clock slew) are removed, and
every miss stands in `signoff/pending` with its figure: a run of
routing, drc, lvs, slack, clocks and electrical alone with those rows read
all six as open (SIGNOFF PARTIAL). The figures below
come from commit d93c550 and the runs they name (runs/runs.rst,
runs/r12_eco.rst, runs/r11_route.rst); `make finish` starts from the ECO's
database (`FINISH_STAGE=10_eco`), the one judged. The ECO database trades
r11's LVS pass (routed database without ECO, 592 router markers, setup
-24.1 ps) for the shorts of its unfinished route; `make finish
FINISH_STAGE=9_route` rebuilds r11's. CI on a clean clone of commit
d93c550 with an empty home passed all nine steps in 35 minutes, beside the
ECO's route; the later commits change the records, the pending list and
this file.

## Targets and results

The table lists each target of the specification against the latest measured
figure, with the run or commit that gave it.

| Target | Limit | Measured | Source |
| --- | --- | --- | --- |
| Rename throughput | 6.0 micro-ops per cycle | 6.0 | sign-off `bench`, runs r11 and r12 |
| Sequencer throughput | 4.0 micro-ops per cycle | 4.0 | sign-off `bench`, runs r11 and r12 |
| Simple-instruction latency | 9 cycles at most | 8 | sign-off `bench`, runs r11 and r12 |
| Flow latency | 12 cycles at most | 11 | sign-off `bench`, runs r11 and r12 |
| Core clock at SS | 1.176 ns, WNS 0 | -1.1 ps (2 endpoints, TNS -2.1 ps), extracted; r11 -24.1 ps | sign-off `slack`, run r12 |
| Hold at FF | 0 | -7.6 ps (4 endpoints, TNS -15.1 ps) in func and shift; -4.8 ps SS, -4.6 ps TT | sign-off `slack`, run r12 |
| Routing overflow | 0 | 0 at global route, 26.0% of resources | run r11 (the ECO routes over it) |
| Routed DRC | 0 | 210 rule markers (112 shorts, 39 cut spacing, 41 end-of-line, 16 spacing) after two ECO route passes, no Rect Only; deck: 8 markers in 59 of 294 windows | sign-off `routing` and `drc`, run r12 |
| LVS | clean | 102 shorts (the ECO route's unfinished shorts); r11 without ECO passed | sign-off `lvs`, run r12 |
| Clock slew at registers (TT) | 60 ps | pass (r11: 361 ps, 327 of 4,796 pins over) | sign-off `clocks`, run r12 |
| Port register skew | 58.8 ps | 59.5 ps SS at one register (u_sequencer lane 3), TT and FF pass | sign-off `clocks`, run r12 |
| Skew and insertion of core_clk | (reported) | skew 135.2 ps SS, 114.2 ps FF; mean insertion 399.9 ps SS, 234.3 ps FF; port registers -26.1 to +46.2 ps SS from the mean, 113 outside the project's +-30 ps (pending) | `tests/clock/clock_report.tcl`, run r12 |
| Cells | about 48,000 | 41,859 at synthesis, 47,409 after the ECO (taps, fill and macros aside) | runs r08 and r12 |
| SLVT share | 32% at most | 8.7% (4,118 of 47,409 cells) of the ECO database and netlist | `make targets`, run r12 |
| Starting utilization | 48% | 47.95% (core 202.50 x 126.63 um) | `make targets`, run r12 |
| Static IR drop | 2.4% at full load | 1.23% (8.6 mV) at the six bumps of each rail, routed; floorplan estimate 2.50% (pending) | sign-off `ir` and `make targets`, run r12 |
| Full-load power | (reported) | 54.4 mW (cells and macros, macros at the specification's adder) | sign-off `power`, run r12 |
| Idle power | 15% of full load | 9.9% of cell power (1.072 against 10.856 mW) | `make power`, run r12 |
| Simple-only sequencer power | 10% of its full-load figure | 6.5% (0.035 against 0.533 mW; 4.7% with its clock tree) | `make power`, run r12 |
| Store macros enabled per cycle | 4 at most | mean 1.95 in full load, 0 in simple-only and idle; assertion in every bench run | `make power`, run r12 |
| Line and branch coverage | 90% | 99.5% and 99.3% | sign-off `coverage`, runs r11 and r12 |
| Mutants caught | 85% and 70% | 97% and 100% (29 of 30, 20 of 20) | sign-off `mutants`, runs r11 and r12 |

The full sign-off run of the r12 ECO database, check by check:

| Check | Result |
| --- | --- |
| lock, size, design, bench, coverage, mutants, structure, crossings, equiv, gatesim, rtl | pass |
| placement, macros, grid, parasitics, corners, sdc, constrained, exceptions, goals | pass |
| power, ir | pass: 54.4 mW, 1.23% drop |
| routing | fail: 210 rule markers, 110 shorts (pending) |
| lvs | fail: 102 shorts (pending) |
| drc | open: 8 markers in the sampled windows |
| slack | fail: setup -1.1 ps SS, hold -4.8 ps SS, -4.6 ps TT, -7.6 ps FF (pending) |
| clocks | fail: port skew 59.5 ps SS at one register (pending); clock slew passes |
| electrical | open: 18 slews over 320 ps at SS, 16 at FF |
| antenna, levels, frozen, rebuilt, faults, record | not applicable (no antenna rules in the kit, no hardened block, nothing frozen, no rebuilt view, no fault list; the run recorded its figures with `--record`) |

The project's own checks on the same database: scan shift of the routed
netlist through all 16 chains, 20 of 20 pass; `make targets` passes SLVT
(8.7%) and utilization and fails the floorplan drop estimate (pending);
the checks of `make power` pass 12 of 12 (idle 9.9%, sequencer simple-only 6.5%; its three workloads were run side by side); the
clock report fails its own +-30 ps port window at SS (pending). The
four-state simulation (RTL, 23 of 23) passed in the CI run of d93c550. The
views script wrote the hand-off LEF, netlist, SDC, and SPEF and Liberty of
each corner (each corner in its own session) from the same database.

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

- Routed ECO: each pass of its route reads the whole die (29 and 37
  minutes for the first two), and its third pass stopped with DRT-1231 (no
  access point) on two u_input register pins, so the stage is capped at
  two passes. They leave 210 rule markers with 110 shorts, which also fail
  LVS (102 shorts); r11's database without ECO passed LVS. Next: take the
  wires off those pins' nets and route again with more passes.
- Timing of the ECO database: setup -1.1 ps at SS on 2 endpoints, hold
  -7.6 ps at FF on 4 (scan-in pins behind the ECO's new leaf buffers), 18
  slews over 320 ps at SS on g_simple and u_queue data nets.
- Port skew: one u_sequencer lane 3 register at 59.5 ps from the mean at
  SS against 58.8 ps; the project's own +-30 ps window has 113 u_queue/rn_uop
  registers outside at SS, behind the ECO's leaf buffers.
- Clock tree stage: it still creates the trunk rule at twice the width (the
  ECO sets it to the layers' own width and routes the trunks again), builds
  leaves that the router lays on M2 and M3 over up to 100 um (the ECO split
  22 of them), and balances shallow gated branches with delay chains ahead
  of their gates (the ECO moved three). A new tree and route would take
  these into the tree stage itself.
- Detailed routing of the whole block takes 3 h 21 min on fourteen threads
  (run r11, nine passes, 26.7 GB).
- The floorplan-stage drop estimate reads 2.50% on VSS with six bumps; the
  routed sign-off IR check reads 1.23%.
- The unreset always-0 bit-4 registers of the dst, src1 and src2 fields
  remain (the `rtl` comparison proved every register in r12 and found no
  difference in its random runs); narrowing them is the RTL change for the
  next layout.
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
