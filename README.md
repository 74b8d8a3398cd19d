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

![Units, macros and signal pins of the released database](runs/polecat_ms_units.png)

The picture shows run r17's database (routed and filled; no routed ECO
was needed), built from the same inputs as the released run r18, whose
database was not drawn, with its cells coloured by unit: the input buffer
(orange) and steering (yellow) along the west edge beside the
decode-group pins, the simple decoders (green), complex decoder (teal),
sequencer (blue) and merge (violet) across the top, the eight store macros
(grey-blue) and the queue with its six banks (pink) in the east. Signal
pins are yellow on the die edge: decode groups on the west, rename on the
east, the control port, clocks and resets on the north, scan on the south.
The routed layout is in `runs/polecat_ms_layout.png`.

## Targets and results

The table lists each target of the specification against the latest measured
figure, with the run or commit that gave it.

| Target | Limit | Measured | Source |
| --- | --- | --- | --- |
| Rename throughput | 6.0 micro-ops per cycle | 6.0 | sign-off `bench`, runs r12 and r15 |
| Sequencer throughput | 4.0 micro-ops per cycle | 4.0 | sign-off `bench`, runs r12 and r15 |
| Simple-instruction latency | 9 cycles at most | 8 | sign-off `bench`, runs r12 and r15 |
| Flow latency | 12 cycles at most | 11 | sign-off `bench`, runs r12 and r15 |
| Core clock at SS | 1.176 ns, WNS 0 | +30.2 ps extracted, TNS 0 (TT +227.8 ps, FF +298.9 ps); r15 +26.8 ps, r12 -1.1 ps | sign-off `slack`, run r16 |
| Hold at FF | 0 | +10.0 ps in func and shift; +23.8 ps SS, +20.2 ps TT; r12 -7.6 ps | sign-off `slack`, run r16 |
| Routing overflow | 0 | 0 at global route, 31.17% of resources | global route, run r16 |
| Routed DRC | 0 | 0 router markers; sign-off routing 0 violations and 0 shorts; the DRC deck (258 rules) passes | sign-off `routing` and `drc`, run r16 |
| LVS | clean | pass (metal and vias traced to the cells' pins; the kit has no LVS deck) | sign-off `lvs`, run r16 |
| Clock slew at registers (TT) | 60 ps | 59.9 ps at most, 0 of 4,796 pins over (r15 59.5 ps; r14 365.5 ps with 162 pins over, on leaves whose buffers stood 20 to 93 um from their sinks) | sign-off `clocks`, runs r16, r15 and r14 |
| Port register skew | 58.8 ps | 53.3 ps SS, 42.0 ps TT, 34.8 ps FF, no port register over | sign-off `clocks`, run r16 |
| Skew and insertion of core_clk | (reported) | skew 96.1 ps SS, 65.0 ps FF; mean insertion 424.0 ps SS, 247.7 ps FF; port registers -25.0 to +10.9 ps SS from the mean, none outside the project's +-30 ps (r12: 135.2 ps skew, 113 outside) | `make clock-report` with sign-off's SPEF, run r16 |
| Cells | about 48,000 | 41,845 at synthesis, 49,173 in the final database (taps, fill and macros aside) | sign-off `record` and `make targets`, run r16 |
| SLVT share | 32% at most | 8.4% (4,129 of 49,173 cells) of the final database and netlist | `make targets`, run r16 |
| Starting utilization | 48% | 47.95% (core 202.50 x 126.63 um) | `make targets`, run r16 |
| Static IR drop | 2.4% at full load, 3% at 1.25 times | 1.21% VDD and 0.96% VSS at full load, 1.51% and 1.21% at 1.25 times, at the six bumps of each rail | sign-off `ir` and `make power`, run r16 |
| Full-load power | (reported) | 54.61 mW (cells 11.08 mW, macros 43.54 mW at the specification's adder, an estimate); simple-only 37.58 mW, idle 25.90 mW | sign-off `power` and `make power`, run r16 |
| Idle power | 15% of full load | 11.7% of cell power (1.299 against 11.075 mW); r12 9.9% | `make power`, run r16 |
| Simple-only sequencer power | 10% of its full-load figure | 9.8% (0.055 against 0.566 mW; 7.3% with its clock tree); r12 6.5% | `make power`, run r16 |
| Store macros enabled per cycle | 4 at most | mean 1.95 in full load, 0 in simple-only and idle; at most 4 at any edge on the final netlist in all 11 bench runs; assertion in every RTL bench run | `make power`, runs r12 and r13 |
| Memory BIST | all 14 macros, pass over AHB-Lite | March C- with two backgrounds, 11,523 cycles, BIST_CTRL 0x6 and BIST_FAIL 0 on the final netlist from all four starts (r13); on r15's final netlist the bench's BIST test passes from all four starts, and the stuck bit planted in queue bank 3 fails it | sign-off `gatesim` and `faults`, runs r13 (runs/r13_bist.rst) and r15 |
| Die area | 27,100 um2 at most | 27,083 um2 (206.82 x 130.95 um) | sign-off `goals`, run r16 |
| Line and branch coverage | 90% | 99.5% and 99.3% (1,306 of 1,313 lines, 453 of 456 branches) | sign-off `coverage`, runs r12 and r15 |
| Mutants caught | 85% and 70% | 97% and 100% (29 of 30, 20 of 20) | sign-off `mutants`, runs r12 and r15 |

## Status: released 1.0, signed off; release 1.1 in preparation

**Release 1.1 is in preparation and not signed off.** Its changes are on
the main branch: a smaller clock tree (BUFx4f leaves without dummy loads,
ICGx2 gates in LVT, BUFx2 balancing chains, BUFx4f port pads), power
recovery in the repair stage, 31 constant flip-flops removed from the
RTL, 480 spare cells in 40 groups, late timing models with the block's
derates, and the queue bank probe that catches release 1.0's surviving
mutant (release notes, section 1). The first full build of these changes,
run r21 from commit b3e5678 (runs/r21_candidate.rst), is not signed off:
its routed ECO's route lost the block's wiring (66 of 49,451 nets wired),
and on the routed database without the ECO the sign-off fails on setup
(-17.6 ps at SS), on IR (the committed bumps miss the grid of a die that
the smaller netlist shrank to 205.74 x 130.41 um) and on 14 DRC faults of
the grid, and the sequencer's simple-only share reads 12.3% against the
specification's 10%. Its gains: full-load cell power 10.005 mW (1.0:
11.076), register clock-pin slew 48.1 ps at TT (59.7), port skew 44.7 ps
(53.1), mean insertion 358.9 ps at SS (424.1), idle 10.5% (11.7%), hold
+12.0 ps at FF (+10.5). The figures and tables below are release 1.0's.


**Released 1.0 (SIGNOFF PASS with `--release`).** Run r18 built the layout by `make signoff` in one piece from an empty build folder on a clean clone of commit 08bf5d2 (11:26 to 15:03 UTC, 3 h 36 min 47 s, 9 of 9 steps passed), and `signoff run signoff/polecat_ms.toml --release` on its build folder reads **SIGNOFF PASS** (30 passed; frozen, antenna, rebuilt and levels not applicable; runs/r18_release_verdict.txt). Its figures (runs/r18_release.rst): setup +33.3 / +230.1 / +300.7 ps SS/TT/FF, hold +22.7 / +19.4 / +10.5 ps, routing 0, LVS and DRC deck pass, clock-pin slew 59.7 ps at TT against 60, port skew 53.1 ps SS, IR 1.21% / 0.96% (1.51% / 1.21% at 1.25 times), power 54.61 / 37.58 / 25.90 mW, idle 11.7%, sequencer simple-only 9.8%, SLVT 8.4%, BIST passing on the final netlist from four starts and failing on the planted stuck bit. The commits after 08bf5d2 change only run records and documents. The targets and check tables below still name r16 or r17 where they were written; r18 differs from those figures by at most 3.1 ps (setup at SS, +30.2 in r16 against +33.3) and 0.01 mW.

Release notes, with what is signed off and each open item with its
figure and cause: doc/release.rst. What the integrator receives: the
hand-off views (`make views`) and the integration notes
(doc/integration.rst). The RTL is frozen at commit db4e792
(implementation plan, section 8.5).

The full sign-off run of r16's routed database (the sign-off step of
`make signoff`, `signoff run signoff/polecat_ms.toml -j 5 --record`, with
an empty pending list), check by check:

| Check | Result |
| --- | --- |
| size, design, bench, coverage, mutants, structure, crossings, equiv, gatesim, rtl | pass |
| placement, macros, grid, parasitics, corners, sdc, constrained, exceptions | pass |
| goals | pass: die area 27,083 um2 against 27,100, and the four bench goals |
| faults | pass: the stuck data bit planted in queue bank 3 fails the bench's BIST run |
| gatesim | pass: all 11 bench runs on the synthesised and the final netlist from four starts each, BIST among them |
| record | not applicable in this run: it wrote its 23 figures to `runs/signoff.csv` (`--record`) |
| power, ir | pass: 54.61 mW, 1.21% drop on VDD and 0.96% on VSS |
| routing | pass: 0 violations, 0 shorts, 0 of 50,835 signal nets open |
| lvs | pass: 0 shorts, 0 of 50,837 nets open |
| drc | pass: the deck ran 258 rules |
| slack | pass: setup +30.2 ps SS, hold +23.8 ps SS, +20.2 ps TT, +10.0 ps FF, func and shift |
| clocks | pass: port skew 53.3 ps SS, clock-pin slew at most 59.9 ps at TT |
| electrical | pass: worst slew 265.7 ps at SS against 320 ps |
| lock | not applicable: the run's clone had no lock folder beside it to compare (the lock check passes in the project's own folder) |
| antenna, levels, frozen, rebuilt | not applicable (no antenna rules in the kit, no hardened block, nothing frozen, no rebuilt view) |

The project's own steps of the same `make signoff` on r16
(`build/signoff/status`): views 12 min 19 s, their read-back 13 of 13
with every model arc within 0.4 ps of the flat timing without derates
(largest difference with the block's derates 39.6 ps at SS, `rn_uop_valid`
clock to output), scan shift of the routed netlist through all 16
chains 20 of 20, `make power` 33 of 33, four-state simulation passed;
`make drop targets` 10 of 10 (SLVT 8.4%, starting utilization 47.95%,
the floorplan drop estimate at the recorded 54.6 mW 1.00% on VDD and
1.02% on VSS); the clock report on the sign-off's parasitics passed
(skew 96.1 ps SS and 65.0 ps FF, port registers -25.0 to +10.9 ps at SS
from the mean, none outside +-30 ps). The second `make signoff` read 9
passed, 0 failed in 44 min 21 s. The four-state simulation (RTL) and scan shift of the placed
netlist also pass in CI (tests/ci.sh).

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
| `make views` | Hand-off views of the final database in `build/views/`: GDS, LEF, netlist, SDC of func and shift, and SPEF and the late Liberty model (with the block's derates) of SS, TT and FF, each view in an OpenROAD session of its own |
| `make views-check` | Reads every view back (GDS in KLayout, LEF in OpenROAD, Liberty and the netlist with its SPEF in OpenSTA) and judges each model's checks and late arcs, then its early arcs, against the flat timing with the block's derates, failing beyond 2 ps on the unsafe side |
| `make pictures` | Units picture of the final database and the detailed route's markers after its second pass over the placement, into `runs/` |
| `make signoff` | Everything from a clean checkout to GDS, then side by side the views, their read-back and scan shift on the routed netlist; the full `signoff run -j 5 --record`, the drop estimate and targets, and the clock report; power; and the four-state simulation, with a result and time for each step in `build/signoff/status` |
| `make bumps` | Bump feed points of the sign-off IR check, written into `signoff/` |
| `make drop` | Drop analysis of the floorplanned grid at the bumps |
| `make power`, `make targets` | Power of the three workloads by unit, the ratios, store enables on the final netlist and the IR drop at 1.25 times full load; the targets that the sign-off command does not judge, on the final database |
| `make power-breakdown` | Power of the three workloads by unit, clock tree level, hold buffers and threshold flavour on the database `POWER_LAYOUT` (final by default); before the detailed route from the sign-off's activity on estimated wires |
| `make clock-report` | Skew, insertion delay, gate arrivals and port registers against the mean at SS and FF on the sign-off run's parasitics (`tests/clock/clock_report.tcl`, database in `ODB`) |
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

Release 1.1, whose changes are on the main branch (run r21):

- The routed ECO's detailed route, with the OpenROAD of this machine,
  kept the wires of only the nets it routed (66 of 49,451 nets wired in
  r21). The ECO route now stops on such a loss, so `make signoff` fails
  at its layout step whenever the routed database needs the ECO, until
  the route is fixed. Releases 1.0 (r17, r18) needed no ECO.
- Setup at SS reads -17.6 ps on r21's routed database (13 endpoints,
  `u_sequencer/flow_busy_q` to `u_merge/m1_uop_q[269]`): the ungated
  register tree is clocked 87 ps after the merge's gated tree on that
  path. The 1.1 target is +25 ps from the tree and repair stages.
- The floorplan sizes the core from the cell area, so the narrowed RTL
  gave a smaller die (205.74 x 130.41 um, 26,831 um2) than release 1.0's
  outline (206.82 x 130.95 um), which 1.1 is to keep. The committed bumps
  miss the new grid (the sign-off `ir` check cannot run) and the DRC deck
  finds 14 V7 enclosure faults on the grid. At release 1.0's outline the
  smaller netlist gives a starting utilization below the specification's
  48%, which the next build has to weigh against the outline.
- The sequencer's simple-only share reads 12.3% against the
  specification's 10% in r21 (0.071 against 0.576 mW; 9.8% in 1.0).
  0.048 mW of it is the balancing chain above the patch table's gates
  (`u_sequencer/u_patch/delaybuf_74_core_clk` to `_83`, seven of ten
  still BUFx12f), which runs on the ungated clock.
- Full-load cell power reads 10.005 mW against the 1.1 target of
  9.97 mW (r21).
- No early timing model: OpenSTA's model writer gives each output only its
  latest arc (signoff/pending, `views-check`).
- Design review rows T1 to T6 (section 3 of the design review) are open
  or covered in part.

Release 1.0:

- The clock-pin slew margin is thin: 59.9 ps at TT against 60 ps on r16
  (`u_queue/rn_uop[287]`, as in r15 at 59.5 ps). The ECO would split that
  leaf only once the limit is missed.
- Hold at FF is +10.0 ps in sign-off and +6.6 ps in the ECO stage's own
  extraction; the sequencer's simple-only power ratio reads 9.8% against
  10% (r12 6.5%).
- `make signoff` has not run in one piece on the closing commit: r16's
  make was stopped during the detailed route (see Status), and its steps
  after the layout ran under a second `make signoff`. Its stages (runs/r16_make_signoff.rst): synthesis 3 min 15 s, floorplan
  to power grid 2 min 18 s, global placement 10 min 24 s, placement
  2 min 34 s, tree 27 min 8 s, tree repair 18 min 9 s, global route
  46 min 14 s, detailed route 2 h 21 min 35 s (15 min 36 s of it paused),
  ECO stage 4 min 36 s (it ran again under the second make, another
  4 min 22 s), ECO route stage 4 min 8 s (copy and report), finish 3 min
  24 s; then side by side views 12 min 19 s, read-back 1 min 49 s, scan
  shift 46 s, power 21 min 9 s, sign-off 33 min 19 s, four-state 4 s. From
  22:05 to 03:14 UTC, 5 h 9 min with the pause, the
  second route beside it and the repeated ECO stage; about 4 h 30 min
  without them, against the five hours sought.
- The routed ECO's detailed route sweeps the whole block whatever the
  number of changed nets: on r15 (run r15e) 54 nets took 78 min 19 s for
  the first pass on six threads and left 1,025 markers, and the second
  pass had not ended after 40 minutes when it was stopped. The ECO now
  runs only where the routed database misses a sign-off limit, and copies
  the database otherwise; a database that needs it would take `make
  signoff` past five hours.
- The tree stage takes about 24 to 27 minutes, 17 min 28 s of it in
  hanging the 14 macro clock gates on register leaves, which estimates the
  whole block's parasitics after each trial connection (a time-stamped
  copy of the stage on r15's placement, which wrote r15's database).
- Hold margin at global route: r15 read +19.3 ps at FF on estimates
  against +10.3 ps extracted (r14: +17.3 and +9.5). The 20 ps margin
  held; 2,385 of r15's 5,832 hold buffers come from global route, most
  of them at endpoints between 0 and 20 ps. A smaller margin has not been
  run.
- The integration notes' port arcs, insertion delays and power tables
  (sections 3, 4 and 9) and the BIST record quote r12 and r13; r16's
  figures are in runs/r16_make_signoff.rst and have not been carried
  into them.
- The integration notes and the BIST record quote r16 and r17; the
  released run r18's figures are in runs/r18_release.rst.
- The timing models are late models with the block's derates, and their
  checks and latest arcs lie within 0.1 ps of the flat timing or on its
  safe side. OpenSTA's model writer gives each output only its latest
  path, so no early model exists, and `make views-check`, with it the
  read-back step of `make signoff`, fails on the early arcs (up to
  234.0 ps at SS on `rn_uop_valid`; signoff/pending). Hold at the chip on
  paths from the block's outputs takes the earliest figures of the
  integration notes (section 4.2).
- Release 1.0's unreset always-0 bit-4 registers of the register numbers
  (31 flip-flops) are removed in the RTL of release 1.1, which has not
  been signed off yet.
- A queue bank's write clock gate held open costs power only and cannot be
  seen at the ports. The queue bank probe (`tb/queue_gate_check.sv`, an
  extra bench of the sign-off) catches it, so the `mutants` check reads
  30 of 30, but the sign-off counts an extra bench only outside a release,
  and at a release the mutant still survives (29 of 30).
- The fault list plants a fault in a queue bank only; the store macros'
  model is the PDK's and is not patched.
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
