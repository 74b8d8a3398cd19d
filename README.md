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

![Units, macros and signal pins of the r12 database](runs/polecat_ms_units.png)

The picture shows the routed ECO database of run r12 with its cells
coloured by unit: the input buffer (orange) and steering (yellow) along
the west edge beside the decode-group pins, the simple decoders (green),
complex decoder (teal), sequencer (blue) and merge (violet) across the
top, the eight store macros (grey-blue) and the queue with its six banks
(pink) in the east. Signal pins are yellow on the die edge. The routed
layout is in `runs/polecat_ms_layout.png`.

**Status: not signed off, not released.** The RTL is frozen at commit
db4e792 (implementation plan, section 8.5). The judged database is still
the routed ECO database of run r12 (runs/r12_eco.rst). A full `signoff
run` of it under the current configuration (run r12b, commit 48f1d05,
with the fault list and the die-area goal of the lock) reads SIGNOFF
OPEN: 24 checks pass, faults, goals and record among them, and routing
(210 rule markers, 110 shorts), lvs (102 shorts), drc (8 markers), slack
(setup -1.1 ps SS, hold -7.6 ps FF), clocks (port skew 59.5 ps against
58.8 ps at one register) and electrical (18 slews) are open, each under
its row in `signoff/pending`.

Run r13 (runs/r13_tree_route.rst) rebuilt the layout from the frozen
placement with the tree stage's own leaf bounds, trunk rule and chain
moves, and global-route repair with margins. Run r14
(runs/r14_rebuild.rst, commit 9656a6c) rebuilt every stage with `make`
from an empty build folder on a new machine: synthesis to the tree stage
repeats r13 to the last digit; global route with a hold margin of 20 ps
took 58 minutes (r13 105) and reads setup +20.0 ps at SS and hold +17.3
ps at FF on its estimates, with no overflow; the detailed route
took 3 h 38 min on fourteen threads (20,302 markers after its first
pass, 102 after its fourth) and ended with 4 markers, M4 spacing where
the stacked store macros abut. Without its routed ECO, the r14 database
went through fill, GDS and sign-off's timing and layout checks run alone
(`signoff run --only`, no verdict): every slack item passes on extracted
wires (setup +24.4 ps at SS, hold +7.3 ps SS and +9.5 ps FF), LVS and
parasitics pass, routing finds only the router's 4 markers and no
short, and 39 slews over 320 ps at SS stay open
(runs/r14_rebuild.rst). The routed ECO and a full sign-off of r14 did
not run in the session, so the r12 figures below remain the latest full
sign-off figures. The hand-off material is in place and was run on the r12
database: memory BIST on the final netlist (runs/r13_bist.rst), power of
the three workloads by unit and IR drop at 1.25 times full load
(runs/r13_power_ir.rst), the views with their read-back and the
integration notes (doc/integration.rst). Release 1.0 waits for a signed
database.

## Targets and results

The table lists each target of the specification against the latest measured
figure, with the run or commit that gave it.

| Target | Limit | Measured | Source |
| --- | --- | --- | --- |
| Rename throughput | 6.0 micro-ops per cycle | 6.0 | sign-off `bench`, runs r11 and r12 |
| Sequencer throughput | 4.0 micro-ops per cycle | 4.0 | sign-off `bench`, runs r11 and r12 |
| Simple-instruction latency | 9 cycles at most | 8 | sign-off `bench`, runs r11 and r12 |
| Flow latency | 12 cycles at most | 11 | sign-off `bench`, runs r11 and r12 |
| Core clock at SS | 1.176 ns, WNS 0 | -1.1 ps (2 endpoints, TNS -2.1 ps), extracted; r11 -24.1 ps; r14 routed, without ECO: +24.4 ps | sign-off `slack`, run r12; `signoff run --only slack`, run r14 |
| Hold at FF | 0 | -7.6 ps (4 endpoints, TNS -15.1 ps) in func and shift; -4.8 ps SS, -4.6 ps TT; r14 routed, without ECO: +9.5 ps FF, +7.3 ps SS, +7.2 ps TT | sign-off `slack`, run r12; `signoff run --only slack`, run r14 |
| Routing overflow | 0 | 0 at global route, 26.30% of resources; r14's detailed route ends with 4 router markers | runs r11 and r14 |
| Routed DRC | 0 | 210 rule markers (112 shorts, 39 cut spacing, 41 end-of-line, 16 spacing) after two ECO route passes, no Rect Only; deck: 8 markers in 59 of 294 windows | sign-off `routing` and `drc`, run r12 |
| LVS | clean | 102 shorts (the ECO route's unfinished shorts); r11 and r14 without ECO pass | sign-off `lvs`, runs r12 and r14 (`--only`) |
| Clock slew at registers (TT) | 60 ps | pass (r11: 361 ps, 327 of 4,796 pins over) | sign-off `clocks`, run r12 |
| Port register skew | 58.8 ps | 59.5 ps SS at one register (u_sequencer lane 3), TT and FF pass | sign-off `clocks`, run r12 |
| Skew and insertion of core_clk | (reported) | skew 135.2 ps SS, 114.2 ps FF; mean insertion 399.9 ps SS, 234.3 ps FF; port registers -26.1 to +46.2 ps SS from the mean, 113 outside the project's +-30 ps (pending) | `tests/clock/clock_report.tcl`, run r12 |
| Cells | about 48,000 | 41,859 at synthesis, 47,409 after the ECO (taps, fill and macros aside) | runs r08 and r12 |
| SLVT share | 32% at most | 8.7% (4,118 of 47,409 cells) of the ECO database and netlist | `make targets`, run r12 |
| Starting utilization | 48% | 47.95% (core 202.50 x 126.63 um) | `make targets`, run r12 |
| Static IR drop | 2.4% at full load, 3% at 1.25 times | 1.23% VDD and 0.97% VSS at full load, 1.54% and 1.21% at 1.25 times, at the six bumps of each rail, routed; floorplan estimate 1.39% at the recorded full-load power | sign-off `ir`, `make power` and `make targets`, runs r12 and r13 (runs/r13_power_ir.rst) |
| Full-load power | (reported) | 54.4 mW (cells and macros, macros at the specification's adder) | sign-off `power`, run r12 |
| Idle power | 15% of full load | 9.9% of cell power (1.072 against 10.856 mW) | `make power`, run r12 |
| Simple-only sequencer power | 10% of its full-load figure | 6.5% (0.035 against 0.533 mW; 4.7% with its clock tree) | `make power`, run r12 |
| Store macros enabled per cycle | 4 at most | mean 1.95 in full load, 0 in simple-only and idle; at most 4 at any edge on the final netlist in all 11 bench runs; assertion in every RTL bench run | `make power`, runs r12 and r13 |
| Memory BIST | all 14 macros, pass over AHB-Lite | March C- with two backgrounds, 11,523 cycles, BIST_CTRL 0x6 and BIST_FAIL 0 on the final netlist from all four starts; a stuck bit in queue bank 3 fails it | sign-off `gatesim` and `faults`, runs r12b and r13 (runs/r13_bist.rst) |
| Die area | 27,100 um2 at most | 27,083.1 um2 (206.82 x 130.95 um) | sign-off `goals`, run r12b |
| Line and branch coverage | 90% | 99.5% and 99.3% | sign-off `coverage`, runs r11 and r12 |
| Mutants caught | 85% and 70% | 97% and 100% (29 of 30, 20 of 20) | sign-off `mutants`, runs r11 and r12 |

The full sign-off run of the r12 ECO database under the current
configuration (run r12b, `signoff run signoff/polecat_ms.toml -j 5`),
check by check:

| Check | Result |
| --- | --- |
| lock, size, design, bench, coverage, mutants, structure, crossings, equiv, gatesim, rtl | pass |
| placement, macros, grid, parasitics, corners, sdc, constrained, exceptions | pass |
| goals | pass: die area 27,083.1 um2 against 27,100, and the four bench goals |
| faults | pass: the stuck data bit planted in queue bank 3 fails the bench's BIST run |
| record | pass: the main figures lie within 2% of `runs/signoff.csv` (recorded by run r12) |
| power, ir | pass: 54.4 mW, 1.23% drop |
| routing | open: 210 rule markers, 110 shorts |
| lvs | open: 102 shorts |
| drc | open: 8 markers in the sampled windows |
| slack | open: setup -1.1 ps SS, hold -4.8 ps SS, -4.6 ps TT, -7.6 ps FF |
| clocks | open: port skew 59.5 ps SS at one register; clock slew passes |
| electrical | open: 18 slews over 320 ps at SS, 16 at FF |
| antenna, levels, frozen, rebuilt | not applicable (no antenna rules in the kit, no hardened block, nothing frozen, no rebuilt view) |

The project's own checks on the same database: scan shift of the routed
netlist through all 16 chains, 20 of 20 pass; `make targets` passes 10 of
10 (SLVT 8.7%, utilization, and the floorplan drop estimate charged with
the recorded 54.4 mW: 1.39% worst with four bumps, 1.00% and 1.01% at the
sign-off's bumps); `make power` passes 33 of 33 (idle 9.9%, sequencer
simple-only 6.5%, at most four store macros enabled at any edge in all 11
bench runs on the final netlist, IR drop at 1.25 times full load 1.54% on
VDD and 1.21% on VSS against 3%); the clock report fails its own +-30 ps
port window at SS (pending). The sign-off `gatesim` runs the bench's BIST
test on the final netlist from all four starts and passes (11,523 cycles,
all 14 macros). `make views-check` passes 13 of 13 on the views of the
same database, with every model arc within 0.3 ps of the flat timing
without derates (the models carry none of the block's 5% derates, which
the integration notes give). The four-state simulation (RTL, 23 of 23)
passed in the CI run of 1ca821e.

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

- Closure: no database since r12 has been judged. The judged r12 ECO
  database leaves routing (210 rule markers, 110 shorts) and LVS (102
  shorts) open because its ECO route stopped after two passes, and setup
  -1.1 ps, hold -7.6 ps at FF, 18 slews and one port register at 59.5 ps
  open in timing.
- Detailed route: r14's whole-block route ended with 4 markers after 3 h
  38 min (passes of 45, 66, 49 and 29 minutes left 20,302, 3,621, 2,984
  and 102 markers; runs/r14_rebuild.rst). The last 4 are M4 spacing at
  the topmost pin of each lower store macro, where the upper macro abuts
  it: the stacked store macros need a gap. The early markers crowd the band just above the store
  macros, the channels between them and a few vertical lines of M3
  markers, where global route sees no overflow. Per 10 um bin the
  markers follow the signal-pin density (48.5 markers per bin at 14 to
  16 pins per um2, about 5 under 8). The placement stage now keeps the
  placer to 30% in the band above the store macros and in the pin
  channels between them (commit 40c8ade): at placement WNS improves from
  -113.8 to -77.8 ps and the band's pin density falls from 11.1 to 4.7
  per um2, but the dense bins move elsewhere (44 bins at 12 pins per um2
  or more against 45), so its effect on the route is still to be
  measured. A density target of 0.40 thinned them further but left WNS
  at -600 ps and was not kept.
- `make signoff` from an empty build folder exceeds one session: r14 took
  1 h 32 min to global route and 3 h 38 min of detailed route, before
  about 80 minutes of routed ECO and 35 of sign-off.
- Clock skew: the tree stage bounds leaves, keeps the trunks at the
  layers' width and moves delay chains below gates, and the port
  registers stay within 30 ps at SS, but register skew is unchanged
  (116.2 ps SS, 72.4 ps FF over the register clock pins at the tree stage
  of r14), set by the clock gates' subtrees. Of the 2,352 hold endpoints
  under zero at FF after the tree (placement estimates, M5 clock wires),
  1,597 are inputs from the decode-group ports, about 38 ps each, whose
  budget is a minimum input delay of 0 from the mean arrival; the rest
  are paths between units.
- Store macro clocks: in r14 they spread over 68.9 ps at the tree stage,
  and the next-address loop from one store macro to another was the worst
  path at global route (-145.9 ps before repair). The committed tree
  stage (commit 057ef31) keeps the eight store clocks within 20.8 ps, 83
  to 104 ps after the register mean. Run with the constraint order below
  through global route, setup before repair reads -95.1 ps (r14 -145.9)
  and the stage ends at +22.4 ps SS and +18.7 ps FF with 5,755 hold
  buffers in all (r14 6,032); it has not been routed.
- Port budget reference: the stages from the tree repair on read the
  constraints before any wire parasitics, so the register that the port
  budgets count from was chosen on timing without wires (r14:
  `u_queue/rn_uop[197]`, hold TNS at FF -70.9 ns on the tree database
  against -58.5 ns with the register chosen on placement estimates). The
  stages now estimate the wires, and the ECO reads its SPEF, before the
  constraints (commit 75515d9); run through global route with the store
  clock change above, not yet routed.
- Global-route hold margin: 20 ps (r14) ends at +17.3 ps at FF with 2,765
  buffers in 58 minutes; 30 ps (r13) took 105 minutes, 7,668 buffers and
  still left -27.4 ps. The gap to extracted hold is to be measured again
  on the next routed database.
- ECO route: it now makes one call of up to sixteen passes and takes the
  wires off nets whose pins lose access (DRT-1231). Neither has run to the
  end yet.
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
