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

![Units, macros and signal pins of the r15 database](runs/polecat_ms_units.png)

The picture shows the routed database of run r15 (filled, without a
routed ECO) with its cells coloured by unit: the input buffer (orange)
and steering (yellow) along the west edge beside the decode-group pins,
the simple decoders (green), complex decoder (teal), sequencer (blue) and
merge (violet) across the top, the eight store macros (grey-blue) and the
queue with its six banks (pink) in the east. Signal pins are yellow on
the die edge. The routed layout is in `runs/polecat_ms_layout.png`.

**Status: not signed off, not released.** The RTL is frozen at commit
db4e792 (implementation plan, section 8.5). The judged database is now
run r15's (runs/r15_rebuild.rst, stage scripts of commit 9e633af): the
layout rebuilt from the floorplan with `make`, routed to 0 markers in
2 h 0 min, then filled and streamed without its routed ECO. The full
`signoff run -j 5 --record` of it (run r15b) reads SIGNOFF OPEN: 28 checks pass, electrical is open, and
frozen, antenna, rebuilt, levels and record are not applicable (record
wrote `runs/signoff.csv` in that run).
Every check but electrical passes: routing (0 violations, 0 shorts), LVS,
the DRC deck, slack (setup +26.8 ps SS, hold +10.3 ps FF, TNS 0 at every
corner in func and shift), clocks (register clock-pin slew at most 59.5
ps at TT, port skew 53.0 ps SS against 58.8 ps), IR drop 1.21%, power
54.59 mW. Electrical stays open under its row in `signoff/pending`: 7
pins over 320 ps at SS (worst 341.5 ps; six queue nets and one store
input), which the routed ECO was not run to repair. r12's ECO database (runs/r12_eco.rst),
judged before, failed routing, LVS, DRC, slack and port skew.

The stages that closed those items, each recorded in runs/: the tree
stage's leaf bounds, trunk rule and chain moves (r13), a global-route
hold margin of 20 ps (r14), the store clocks' window and the wire
estimate ahead of the constraints (r14), and in r15 placement blockages
above the store macros, a one-pitch gap between the stacked store macros,
leaf buffers moved to their sinks, and global-route capacities held back
by layer (0.6 of M2, 0.45 of M3), which took the detailed route from
3 h 38 min with 4 markers (r14) to 2 h 0 min with none.

The hand-off material is in place and was run on the r12 database: memory
BIST on the final netlist (runs/r13_bist.rst), power of the three
workloads by unit and IR drop at 1.25 times full load
(runs/r13_power_ir.rst), the views with their read-back and the
integration notes (doc/integration.rst). It has not been run again on
r15. Release 1.0 waits for a signed database.

## Targets and results

The table lists each target of the specification against the latest measured
figure, with the run or commit that gave it.

| Target | Limit | Measured | Source |
| --- | --- | --- | --- |
| Rename throughput | 6.0 micro-ops per cycle | 6.0 | sign-off `bench`, runs r12 and r15 |
| Sequencer throughput | 4.0 micro-ops per cycle | 4.0 | sign-off `bench`, runs r12 and r15 |
| Simple-instruction latency | 9 cycles at most | 8 | sign-off `bench`, runs r12 and r15 |
| Flow latency | 12 cycles at most | 11 | sign-off `bench`, runs r12 and r15 |
| Core clock at SS | 1.176 ns, WNS 0 | +26.8 ps extracted, TNS 0 (TT +229.3 ps, FF +300.8 ps); r12 -1.1 ps | sign-off `slack`, run r15 |
| Hold at FF | 0 | +10.3 ps in func and shift; +23.5 ps SS, +19.6 ps TT; r12 -7.6 ps | sign-off `slack`, run r15 |
| Routing overflow | 0 | 0 at global route, 31.17% of resources | global route, run r15 |
| Routed DRC | 0 | 0 router markers; sign-off routing 0 violations and 0 shorts; deck 0 judged markers in 59 of 294 windows (89,619 in 17 rules that stock blocks break too, not judged) | sign-off `routing` and `drc`, run r15 |
| LVS | clean | pass (metal and vias traced to the cells' pins; the kit has no LVS deck) | sign-off `lvs`, run r15 |
| Clock slew at registers (TT) | 60 ps | 59.5 ps at most, 0 of 4,796 pins over; r14 routed: 365.5 ps, 162 pins over, on leaves whose buffers stood 20 to 93 um from their sinks | sign-off `clocks`, runs r15 and r14 (`--only clocks`) |
| Port register skew | 58.8 ps | 53.0 ps SS, 41.6 ps TT, 34.4 ps FF, no port register over | sign-off `clocks`, run r15 |
| Skew and insertion of core_clk | (reported) | skew 94.8 ps SS, 64.1 ps FF; mean insertion 425.2 ps SS, 248.5 ps FF; port registers -25.6 to +10.2 ps SS from the mean, none outside the project's +-30 ps (r12: 135.2 ps skew, 113 outside) | `tests/clock/clock_report.tcl` with sign-off's SPEF, run r15 |
| Cells | about 48,000 | 41,859 at synthesis, 47,409 after the ECO (taps, fill and macros aside) | runs r08 and r12 |
| SLVT share | 32% at most | 8.7% (4,118 of 47,409 cells) of the ECO database and netlist | `make targets`, run r12 |
| Starting utilization | 48% | 47.95% (core 202.50 x 126.63 um) | `make targets`, run r12 |
| Static IR drop | 2.4% at full load, 3% at 1.25 times | 1.21% VDD and 0.96% VSS at full load at the six bumps of each rail (r15); 1.25 times full load 1.54% and 1.21% on r12, not run on r15 | sign-off `ir`, run r15; `make power`, run r13 (runs/r13_power_ir.rst) |
| Full-load power | (reported) | 54.59 mW (cells and macros, macros at the specification's adder); r12 54.4 mW | sign-off `power`, run r15 |
| Idle power | 15% of full load | 9.9% of cell power (1.072 against 10.856 mW) | `make power`, run r12 |
| Simple-only sequencer power | 10% of its full-load figure | 6.5% (0.035 against 0.533 mW; 4.7% with its clock tree) | `make power`, run r12 |
| Store macros enabled per cycle | 4 at most | mean 1.95 in full load, 0 in simple-only and idle; at most 4 at any edge on the final netlist in all 11 bench runs; assertion in every RTL bench run | `make power`, runs r12 and r13 |
| Memory BIST | all 14 macros, pass over AHB-Lite | March C- with two backgrounds, 11,523 cycles, BIST_CTRL 0x6 and BIST_FAIL 0 on the final netlist from all four starts (r13); on r15's final netlist the bench's BIST test passes from all four starts, and the stuck bit planted in queue bank 3 fails it | sign-off `gatesim` and `faults`, runs r13 (runs/r13_bist.rst) and r15 |
| Die area | 27,100 um2 at most | 27,083 um2 (206.82 x 130.95 um) | sign-off `goals`, run r15 |
| Line and branch coverage | 90% | 99.5% and 99.3% (1,306 of 1,313 lines, 453 of 456 branches) | sign-off `coverage`, runs r12 and r15 |
| Mutants caught | 85% and 70% | 97% and 100% (29 of 30, 20 of 20) | sign-off `mutants`, runs r12 and r15 |

The full sign-off run of r15's routed database without its ECO (run
r15b, `signoff run signoff/polecat_ms.toml -j 5 --record`, after the
pending rows were brought to this database), check by check:

| Check | Result |
| --- | --- |
| lock, size, design, bench, coverage, mutants, structure, crossings, equiv, gatesim, rtl | pass |
| placement, macros, grid, parasitics, corners, sdc, constrained, exceptions | pass |
| goals | pass: die area 27,083 um2 against 27,100, and the four bench goals |
| faults | pass: the stuck data bit planted in queue bank 3 fails the bench's BIST run |
| record | not applicable in this run: it wrote its 23 figures to `runs/signoff.csv` (`--record`) |
| power, ir | pass: 54.59 mW, 1.21% drop on VDD and 0.96% on VSS |
| routing | pass: 0 violations, 0 shorts, 0 of 50,717 signal nets open |
| lvs | pass |
| drc | pass: 0 judged markers in 59 of 294 windows |
| slack | pass: setup +26.8 ps SS, hold +23.5 ps SS, +19.6 ps TT, +10.3 ps FF, func and shift |
| clocks | pass: port skew 53.0 ps SS, clock-pin slew at most 59.5 ps at TT |
| electrical | open: 7 slews over 320 ps at SS (worst 341.5 ps), TT and FF pass |
| antenna, levels, frozen, rebuilt | not applicable (no antenna rules in the kit, no hardened block, nothing frozen, no rebuilt view) |

The project's own checks on r15: the clock report (`tests/clock/clock_report.tcl`
with sign-off's SS and FF parasitics) passes its +-30 ps port window at
SS and FF. Scan shift of the routed netlist, `make targets`, `make power`,
the views and their read-back were not run on r15; their last figures
are r12's (run r12b): scan shift through all 16 chains 20 of 20,
`make targets` 10 of 10, `make power` 33 of 33, `make views-check` 13 of
13 with every model arc within 0.3 ps of the flat timing without derates.
The four-state simulation (RTL, 23 of 23) and scan shift of the placed
netlist pass in CI (tests/ci.sh).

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
| `make views` | Hand-off views of the final database in `build/views/`: GDS, LEF, netlist, SDC of func and shift, and SPEF and Liberty of SS, TT and FF, each view in an OpenROAD session of its own |
| `make views-check` | Reads every view back (GDS in KLayout, LEF in OpenROAD, Liberty and the netlist with its SPEF in OpenSTA) and prints port arcs of each model beside the flat timing |
| `make pictures` | Units picture of the final database and the detailed route's markers after its second pass over the placement, into `runs/` |
| `make signoff` | Everything from a clean checkout to GDS, the views and their read-back, the full `signoff run`, power, the drop estimate and targets, scan shift on the routed netlist and the four-state simulation, with a pass or fail line for each |
| `make bumps` | Bump feed points of the sign-off IR check, written into `signoff/` |
| `make drop` | Drop analysis of the floorplanned grid at the bumps |
| `make power`, `make targets` | Power of the three workloads by unit, the ratios, store enables on the final netlist and the IR drop at 1.25 times full load; the targets that the sign-off command does not judge, on the final database |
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

- Slews: 7 pins over 320 ps at SS in each mode on r15 (worst 341.5 ps;
  six queue nets and one store input; TT and FF pass), the one open sign-off item
  (`signoff/pending`). Global route repairs slews to a 15% margin on its
  estimates; the routed ECO repairs them on its own extracted wires, but
  has not run on r15. An ECO route of r14's 772 changed nets was at 40%
  of its first pass after 33 minutes on six threads (21 GB) and was
  stopped, so the ECO stage costs about as much as a detailed-route pass
  over the whole block.
- `make signoff` from an empty build folder has not run in one piece on
  the closing commit. r15's stages, each from the last (section 4 of
  runs/r15_rebuild.rst; some beside other runs): floorplan 2 min, global
  placement 12, placement 3, tree 29 (5 alone in r14), tree repair 19,
  global route 49, detailed route 2 h 0 min, finish and GDS 4, full
  sign-off 31; with synthesis (4 min) about 4 h 35 min without the
  routed ECO, whose route would add about an hour, and without the
  views, power and project checks that `make signoff` also runs.
- `make signoff` runs the routed ECO by default (`FINISH_STAGE=10_eco`);
  r15 was judged without it (`FINISH_STAGE=9_route`).
- Hold margin at global route: r15 read +19.3 ps at FF on estimates
  against +10.3 ps extracted (r14: +17.3 and +9.5). The 20 ps margin
  held; 2,385 of r15's 5,832 hold buffers come from global route, most
  of them at endpoints between 0 and 20 ps. A smaller margin has not been
  run.
- The hand-off figures (BIST record, power of the three workloads and
  their ratios, IR at 1.25 times full load, views and their read-back,
  integration notes) stand on r12 and were not run again on r15.
- Release 1.0 (`signoff run --release`) waits for a database with nothing
  open. The release notes will then give the commit and the verdict.
- The timing models carry none of the block's 5% derates; the integration
  notes give the margins to add. Each output has one arc, its latest path;
  the earliest changes are tabled in the integration notes.
- The unreset always-0 bit-4 registers of the dst, src1 and src2 fields
  remain (the `rtl` comparison proved every register in r12 and found no
  difference in its random runs); narrowing them is the RTL change for the
  next layout.
- One mutant survives: a queue bank's write clock gate held open, which costs
  power only and cannot be seen at the ports.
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
