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

The picture shows run r28's final database, the signed build of release
1.1.1, with its cells coloured by unit: the input buffer (orange) and
steering (yellow) along the west edge beside the decode-group pins, the
simple decoders (green), complex decoder (teal), sequencer (blue) and merge
(violet) across the top, the eight store macros (grey-blue) and the queue
with its six banks (pink) in the east. Signal pins are yellow on the die
edge: decode groups on the west, rename on the east, the control port,
clocks and resets on the north, scan on the south. The routed layout is in
`runs/polecat_ms_layout.png`.

## Targets and results

The table lists each target of the specification against the figure of
run r28 (release 1.1.1, layout of commit e10acc0, signed at commit
29a8d59), with the check that gave it.

| Target | Limit | Measured | Source |
| --- | --- | --- | --- |
| Rename throughput | 6.0 micro-ops per cycle | 6.0 | sign-off `bench`, run r28 |
| Sequencer throughput | 4.0 micro-ops per cycle | 4.0 | sign-off `bench`, run r28 |
| Simple-instruction latency | 9 cycles at most | 8 | sign-off `bench`, run r28 |
| Flow latency | 12 cycles at most | 11 | sign-off `bench`, run r28 |
| Core clock at SS | 1.176 ns, WNS 0 | +101.0 ps extracted, TNS 0 (TT +231.7 ps, FF +298.1 ps); release 1.1 target +25 ps met | sign-off `slack`, run r28 |
| Hold at FF | 0 | +0.73 ps in func and shift; +2.3 ps SS, +2.5 ps TT; release 1.1 target +10 ps missed, open item | sign-off `slack`, run r28 |
| Routing overflow | 0 | 0 at global route | global route, run r28 |
| Routed DRC | 0 | 0 router markers after the route and the ECO's route; sign-off routing 0 violations; the DRC deck passes | sign-off `routing` and `drc`, run r28 |
| LVS | clean | pass (metal and vias traced to the cells' pins; the kit has no LVS deck) | sign-off `lvs`, run r28 |
| Clock slew at registers (TT) | 60 ps | 47.9 ps at most, 0 of 4,766 pins over; release 1.1 target 54 ps met | sign-off `clocks`, run r28 |
| Port register skew | 58.8 ps | 54.7 ps SS, 35.7 ps TT, 26.2 ps FF, no port register over; release 1.1 target 52.9 ps missed, open item | sign-off `clocks`, run r28 |
| Skew and insertion of core_clk | (reported) | skew 106.5 ps SS, 67.5 ps FF; mean insertion 359.5 ps SS, 212.7 ps FF; port registers -33.5 to +54.7 ps SS from the mean, 17 outside the project's +-30 ps (open item) | `make clock-report` with sign-off's SPEF, run r28 |
| Cells | about 48,000 | 41,340 at synthesis, 50,400 in the final database (taps, fill and macros aside) | sign-off `record` and `make targets`, run r28 |
| SLVT share | 32% at most | 12.9% (6,525 of 50,400 cells) of the final database and netlist | `make targets`, run r28 |
| Starting utilization | 48% | 47.71% on the outline frozen with the RTL (core 202.50 x 126.63 um) | `make targets`, run r28 |
| Static IR drop | 2.4% at full load, 3% at 1.25 times | 1.22% VDD and 0.97% VSS at full load, 1.52% and 1.22% at 1.25 times, at the bumps | sign-off `ir` and `make power`, run r28 |
| Full-load power | (reported) | 54.59 mW (cells 10.233 mW, macros 44.36 mW at the specification's adder, an estimate); simple-only 36.85 mW, idle 25.57 mW; release 1.1 cell target 9.97 mW missed, open item | sign-off `power` and `make power`, run r28 |
| Idle power | 15% of full load | 9.4% of cell power (0.960 against 10.233 mW) | `make power`, run r28 |
| Simple-only sequencer power | 10% of its full-load figure | 7.1% (0.039 against 0.552 mW; 5.7% with its clock tree) | `make power`, run r28 |
| Store macros enabled per cycle | 4 at most | mean 2.04 in full load, 0 in simple-only and idle; at most 4 at any edge on the final netlist | `make power`, run r28 |
| Memory BIST | all 14 macros, pass over AHB-Lite | the bench's BIST test passes on the final netlist from all four starts, and the stuck bit planted in queue bank 3 fails it | sign-off `gatesim` and `faults`, run r28 |
| Die area | 27,100 um2 at most | 27,083 um2 (206.82 x 130.95 um) | sign-off `goals`, run r28 |
| Line and branch coverage | 90% | 99.5% and 99.4% | sign-off `coverage`, run r28 |
| Mutants caught | 85% and 70% | 100% and 100% with the queue bank probe; 29 of 30 at a release, which counts no extra bench | sign-off `mutants`, run r28 |

## Status: release 1.1.1 signed off, three release targets missed

**Release 1.1.1 is commit 29a8d59. Its sign-off reads SIGNOFF PASS, and
SIGNOFF PASS with `--release`.** It corrects the x86 decoding of
release 1.1 (interface datasheet, sections 4.1 to 4.3), qualifies a
steering assertion that fired after power-up, and gives the routed ECO the
slew margin of the global route. Run r28 built the layout by `make gds`
from an empty build folder on a clean clone of commit e10acc0, which holds
the same RTL, constraints, flow and bench cases as commit 29a8d59, and
`make signoff` then ran on that build folder (layout step up to date).
The sign-off reads **SIGNOFF PASS** (28 passed; lock, frozen, antenna,
rebuilt, levels and record not applicable). `signoff run
signoff/polecat_ms.toml --release` on the same build folder reads
**SIGNOFF PASS** (runs/r28_release_verdict.txt). Release notes:
doc/release.rst, section 1. Run record: runs/r28_release.rst. The
figures of this README come from run r28.

The project's own steps of the same `make signoff` (`build/signoff/status`):
views 48 min 40 s, their read-back 19 of 19 (0.00 ps on the unsafe side
at SS, TT and FF), scan shift of the routed netlist through all 16 chains
(20 of 20), the sign-off and the four-state simulation pass, and
`make drop targets` fails 3 of its rules (hold at FF in func and shift,
port-register skew), `make clock-report` fails on 17 port registers
outside +-30 ps, and `make power` failed on a parse error of its own
report (a cell's internal power of -1.9e-28 W). Commit 29a8d59 mends the
parse, and the report, run again on the same sign-off power runs, passes
34 of 35 rules, failing only the full-load cell power target. The
four-state simulation (RTL), the power-up runs and scan shift of the
placed netlist also pass in CI (tests/ci.sh).

Three targets of release 1.1, which release 1.1.1 keeps, are missed and
stand in signoff/pending: hold at FF (+0.73 ps against +10 ps), the
port-register skew (54.7 ps against 52.9 ps, within the specification's
58.8 ps) and full-load cell power (10.233 mW against 9.97 mW). The
routed ECO split two clock leaves by slew after the skew stage, which put
12 port registers (11 of `u_queue/rn_uop[359]` to `[381]` and, behind a port
pad, `rn_uop[14]`) 37.7 to 54.7 ps after the mean at SS, and nothing after
it judges the port registers again. The worst hold path is a scan input
(`g_simple[4].u_simple/src1_q[1]` to `u_control/store_wdata[19]/SI`,
capture clock 39 ps after launch). The routed ECO repairs hold to 13 ps
on the routed wires, and this path reads +0.73 ps after the ECO's route
of every net; it was not traced through the ECO. The decode checks add
about 800 cells to the A to D1 path, whose setup repair raised the SLVT
share from 11.2% to 12.9%, and the tree stage padded 90 early port
registers against 36 in release 1.1. Each miss has one build behind it,
not three attempts.

**Release 1.1** is commit 8405ec9 (run r25) and **release 1.0** commit
41ca48a (run r18), both SIGNOFF PASS with `--release`; doc/release.rst,
section 2.7, says how to rebuild them.

What the integrator receives: the hand-off views (`make views`, with a
late and an early timing model of each corner, input setup and hold as
tables of the input transition) and the integration notes
(doc/integration.rst). The RTL was frozen at commit db4e792
(implementation plan, section 8.5); release 1.1 removed 31 constant
flip-flops, and release 1.1.1 changes the decoding.

The sign-off of run r28's final database (the sign-off step of `make
signoff`, `signoff run signoff/polecat_ms.toml -j 5 --record`), check by
check:

| Check | Result |
| --- | --- |
| size, design, bench, coverage, mutants, structure, crossings, equiv, gatesim, rtl | pass |
| placement, macros, grid, parasitics, corners, sdc, constrained, exceptions | pass |
| goals | pass: die area 27,083 um2 against 27,100, and the four bench goals |
| faults | pass: the stuck data bit planted in queue bank 3 fails the bench's BIST run |
| power, ir | pass: 54.59 mW, 1.22% drop on VDD and 0.97% on VSS |
| routing, lvs, drc | pass: 0 violations; the DRC deck passes |
| slack | pass: setup +101.0 ps SS, hold +2.3 ps SS, +2.5 ps TT, +0.73 ps FF, func and shift |
| clocks | pass: port skew 54.7 ps SS against 58.8 ps, clock-pin slew at most 47.9 ps at TT |
| electrical | pass: worst slew 242.9 ps at SS against 320 ps |
| record | not applicable in this run: it wrote its figures to `runs/signoff.csv` (`--record`) |
| lock, antenna, levels, frozen, rebuilt | not applicable (the build clone had no lock folder beside it; no antenna rules in the kit, no hardened block, nothing frozen, no rebuilt view) |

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
| `make cts`, `make groute`, `make route`, `make eco`, `make finish`, `make gds` | Clock tree and its repair, global route, detailed route, the skew stage on the routed database (`9_1_skew.odb`, clock cells of the latest port registers in SLVT), routed ECO (extraction in its own session, repair of setup to 30 ps and hold to 13 ps on the extracted wires to `10_1_eco.odb`, a new route of every signal net to `10_eco.odb` where the repair changed a net), fill and the final database, and GDS, each stage to its own database in `build/pnr/`; `make finish` starts from `FINISH_STAGE` (`10_eco` by default, `9_route` for an earlier stage) |
| `make views` | Hand-off views of the final database in `build/views/`: GDS, LEF, netlist, SDC of func and shift, and SPEF and the late and early Liberty models (with the block's derates, clock-to-output tables measured on the flat netlist at every load) of SS, TT and FF, each corner in OpenROAD sessions of its own |
| `make views-check` | Reads every view back (GDS in KLayout, LEF in OpenROAD, Liberty and the netlist with its SPEF in OpenSTA) and judges the late model's checks and late arcs and the early model's hold checks and early arcs against the flat timing with the block's derates, at 13 loads, failing beyond 2 ps on the unsafe side |
| `make pictures` | Units picture of the final database and the detailed route's markers after its second pass over the placement, into `runs/` |
| `make signoff` | Everything from a clean checkout to GDS, then side by side the views, their read-back and scan shift on the routed netlist; the full `signoff run -j 5 --record`, the drop estimate and targets, and the clock report; power; and the four-state simulation, with a result and time for each step in `build/signoff/status` |
| `make bumps` | Bump feed points of the sign-off IR check, written into `signoff/` |
| `make drop` | Drop analysis of the floorplanned grid at the bumps |
| `make power`, `make targets` | Power of the three workloads by unit, the ratios, store enables on the final netlist and the IR drop at 1.25 times full load; the targets that the sign-off command does not judge, on the final database |
| `make power-breakdown` | Power of the three workloads by unit, clock tree level, hold buffers and threshold flavour on the database `POWER_LAYOUT` (final by default); before the detailed route from the sign-off's activity on estimated wires |
| `make clock-report` | Skew, insertion delay, gate arrivals and port registers against the mean at SS and FF on the sign-off run's parasitics (`tests/clock/clock_report.tcl`, database in `ODB`) |
| `make scan-shift` | Scan shift simulation through every chain |
| `make four-state` | Four-state reset simulation in Icarus |
| `make power-up` | Idle runs of the RTL from random register values with its assertions, 32 seeds in Verilator |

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

Release 1.1.1 (run r28; signoff/pending and doc/release.rst, section 1.4):

- Hold at FF is +0.73 ps against the release 1.1 target of +10 ps, on a
  scan input path whose margin the routed ECO's route of every net took
  (the sign-off's limit of 0 is met).
- The port-register skew of `core_clk` is 54.7 ps at SS against the
  release 1.1 target of 52.9 ps (the specification's 58.8 ps is met), and
  `make clock-report` finds 17 port registers outside the project's +-30
  ps, 12 of them behind the clock leaf buffers that the routed ECO added
  by slew after the skew stage.
- Full-load cell power is 10.233 mW against the release 1.1 target of
  9.97 mW (release 1.1: 9.907 mW).
- The string templates (A4h, A5h, AAh, ABh without rep) add the element
  size to RSI and RDI, which is the x86 meaning only while the direction
  flag is clear. The decoder cannot see the flag, and taking the forms to
  microcode would leave the four-micro-op template path unused.
- The forms that the micro-ops cannot state, RIP-relative and indexed
  addresses among them, run as the undefined-opcode flow. They are common
  in compiled code, so a real workload would spend sequencer cycles that
  the throughput runs, which draw no such form, do not show.
- The routed ECO routes the whole block again (57 min in r28), because
  the detailed router of this machine's OpenROAD keeps the wires of only
  the nets that it routes. With it, the layout takes about 2 h 45 min.
- At a release the sign-off counts no extra bench, so the queue bank's
  write-gate mutant, which the queue bank probe catches, survives there.
- The models' generator and their read-back time the input checks by the
  same method (one query per input, as the worst over its registers) and
  share their port-SPEF code, so the read-back is not an independent
  measurement of them.
- Design review rows T4 and T5 are open, since no metal-only ECO has been
  made.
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
placed database, the floorplan check, scan shift through all 16 chains,
the four-state simulation and the power-up runs. A run of `.ci/run` on a clean clone of commit 29a8d59
with an empty home passed its 10 steps in 10 min 42 s.
