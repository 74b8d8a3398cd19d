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

The picture shows run r25's final database, the signed build of release
1.1, with its cells coloured by unit: the input buffer (orange) and
steering (yellow) along the west edge beside the decode-group pins, the
simple decoders (green), complex decoder (teal), sequencer (blue) and merge
(violet) across the top, the eight store macros (grey-blue) and the queue
with its six banks (pink) in the east. Signal pins are yellow on the die
edge: decode groups on the west, rename on the east, the control port,
clocks and resets on the north, scan on the south. The routed layout is in
`runs/polecat_ms_layout.png`.

## Targets and results

The table lists each target of the specification against the figure of
run r25 (release 1.1, the build of commit 8405ec9), with the check that
gave it.

| Target | Limit | Measured | Source |
| --- | --- | --- | --- |
| Rename throughput | 6.0 micro-ops per cycle | 6.0 | sign-off `bench`, run r25 |
| Sequencer throughput | 4.0 micro-ops per cycle | 4.0 | sign-off `bench`, run r25 |
| Simple-instruction latency | 9 cycles at most | 8 | sign-off `bench`, run r25 |
| Flow latency | 12 cycles at most | 11 | sign-off `bench`, run r25 |
| Core clock at SS | 1.176 ns, WNS 0 | +109.5 ps extracted, TNS 0 (TT +244.2 ps, FF +311.1 ps); release 1.1 target +25 ps met | sign-off `slack`, run r25 |
| Hold at FF | 0 | +13.4 ps in func and shift; +12.9 ps SS, +13.8 ps TT; release 1.1 target +10 ps met | sign-off `slack`, run r25 |
| Routing overflow | 0 | 0 at global route | global route, run r25 |
| Routed DRC | 0 | 0 router markers; sign-off routing 0 violations and 0 shorts; the DRC deck passes | sign-off `routing` and `drc`, run r25 |
| LVS | clean | pass (metal and vias traced to the cells' pins; the kit has no LVS deck) | sign-off `lvs`, run r25 |
| Clock slew at registers (TT) | 60 ps | 38.5 ps at most, 0 of 4,765 pins over (release 1.0: 59.7 ps) | sign-off `clocks`, run r25 |
| Port register skew | 58.8 ps | 23.8 ps SS, 16.3 ps TT, 14.1 ps FF, no port register over | sign-off `clocks`, run r25 |
| Skew and insertion of core_clk | (reported) | skew 79.2 ps SS, 39.6 ps FF; mean insertion 327.7 ps SS, 196.5 ps FF; port registers -23.2 to +23.8 ps SS from the mean, none outside the project's +-30 ps | `make clock-report` with sign-off's SPEF, run r25 |
| Cells | about 48,000 | 40,553 at synthesis, 47,677 in the final database (taps, fill and macros aside) | sign-off `record` and `make targets`, run r25 |
| SLVT share | 32% at most | 11.2% (5,358 of 47,677 cells) of the final database and netlist | `make targets`, run r25 |
| Starting utilization | 48% | 47.46% on the outline frozen with the RTL (core 202.50 x 126.63 um); missed, open item | `make targets`, run r25 |
| Static IR drop | 2.4% at full load, 3% at 1.25 times | 1.19% VDD and 0.97% VSS at full load, 1.48% and 1.21% at 1.25 times, at the bumps | sign-off `ir` and `make power`, run r25 |
| Full-load power | (reported) | 53.44 mW (cells 9.907 mW, macros 43.53 mW at the specification's adder, an estimate); simple-only 36.41 mW, idle 25.60 mW | sign-off `power` and `make power`, run r25 |
| Idle power | 15% of full load | 10.0% of cell power (0.995 against 9.907 mW) | `make power`, run r25 |
| Simple-only sequencer power | 10% of its full-load figure | 7.8% (0.042 against 0.544 mW; 6.3% with its clock tree) | `make power`, run r25 |
| Store macros enabled per cycle | 4 at most | mean 1.95 in full load, 0 in simple-only and idle; at most 4 at any edge on the final netlist | `make power`, run r25 |
| Memory BIST | all 14 macros, pass over AHB-Lite | the bench's BIST test passes on the final netlist from all four starts, and the stuck bit planted in queue bank 3 fails it | sign-off `gatesim` and `faults`, run r25 |
| Die area | 27,100 um2 at most | 27,083 um2 (206.82 x 130.95 um) | sign-off `goals`, run r25 |
| Line and branch coverage | 90% | 99.5% and 99.3% | sign-off `coverage`, run r25 |
| Mutants caught | 85% and 70% | 100% and 100% with the queue bank probe; 29 of 30 at a release, which counts no extra bench | sign-off `mutants`, run r25 |

## Status: release 1.1 signed off, with open items

**Release 1.1 is commit 8405ec9, and reads SIGNOFF PASS, and SIGNOFF PASS
with `--release`.** Run r25 built it by one `make signoff` from an empty
build folder on a clean clone of that commit, in 2 h 28 min 28 s. Its
sign-off reads **SIGNOFF PASS** (28 passed; lock, frozen, antenna, rebuilt,
levels and record not applicable), and 8 of 9 project steps pass: `targets`
fails on the starting utilization alone, an open item in signoff/pending.
`signoff run signoff/polecat_ms.toml --release` on the same build folder
reads **SIGNOFF PASS** (29 passed; runs/r25_release_verdict.txt). Every
target of release 1.1 is met. Release notes: doc/release.rst, section 1
(figures of both releases side by side in section 1.2). Run record:
runs/r25_release.rst. The figures of this README come from run r25.

Release 1.1 against release 1.0 (run r18): full-load cell power 9.907
against 11.076 mW, register clock-pin slew 38.5 against 59.7 ps at TT,
port skew 23.8 against 53.1 ps, idle 10.0% against 11.7%, sequencer
simple-only 7.8% against 9.8%, setup +109.5 against +33.3 ps at SS, hold
+13.4 against +10.5 ps at FF.

The main branch after commit 8405ec9 is not signed off. It adds the input
setup and hold checks of the timing models as tables of the input
transition with their read-back (integration notes, section 4.2), the
store macro gates' clock arrivals in the clock report, the spare cells'
clearance from the macros in `make targets`, and a place stage that keeps
each spare group's whole box clear of the macros, besides documents and
run records. The scripts ran on run r25's databases (runs/r25_release.rst,
section 5, and design review row T6), not in a `make signoff` of their
own, and the new placement of the spares has been taken no further than
the place stage.

**Release 1.0** is commit 41ca48a (run r18, SIGNOFF PASS with
`--release`); doc/release.rst, section 1.7, says how to rebuild either
release.

What the integrator receives: the hand-off views (`make views`, with a
late and an early timing model of each corner) and the integration notes
(doc/integration.rst). The RTL is frozen at commit db4e792 (implementation
plan, section 8.5); release 1.1 changed it once, to remove 31 constant
flip-flops.

The sign-off of run r25's final database (the sign-off step of `make
signoff`, `signoff run signoff/polecat_ms.toml -j 5 --record`), check by
check:

| Check | Result |
| --- | --- |
| size, design, bench, coverage, mutants, structure, crossings, equiv, gatesim, rtl | pass |
| placement, macros, grid, parasitics, corners, sdc, constrained, exceptions | pass |
| goals | pass: die area 27,083 um2 against 27,100, and the four bench goals |
| faults | pass: the stuck data bit planted in queue bank 3 fails the bench's BIST run |
| power, ir | pass: 53.44 mW, 1.19% drop on VDD and 0.97% on VSS |
| routing, lvs, drc | pass: 0 violations, 0 shorts, 0 open nets; the DRC deck passes |
| slack | pass: setup +109.5 ps SS, hold +12.9 ps SS, +13.8 ps TT, +13.4 ps FF, func and shift |
| clocks | pass: port skew 23.8 ps SS, clock-pin slew at most 38.5 ps at TT |
| electrical | pass: worst slew 266.7 ps at SS against 320 ps |
| record | not applicable in this run: it wrote its 23 figures to `runs/signoff.csv` (`--record`) |
| lock, antenna, levels, frozen, rebuilt | not applicable (the build clone had no lock folder beside it; no antenna rules in the kit, no hardened block, nothing frozen, no rebuilt view) |

The project's own steps of the same `make signoff` (`build/signoff/status`):
views 7 min 43 s, their read-back 19 of 19, scan shift of the routed
netlist through all 16 chains, `make power` 35 of 35 with the release 1.1
targets, four-state simulation and the clock report pass; `make drop
targets` fails 1 of its checks (utilization 47.46%). The four-state
simulation (RTL) and scan shift of the placed netlist also pass in CI
(tests/ci.sh).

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

Release 1.1 (run r25; signoff/pending and doc/release.rst, section 1.5):

- The starting utilization is 47.46% against the specification's 48%
  (0.5 points allowed in `make targets`). The outline was frozen with the
  RTL at 47.95%, and the netlist without the 31 constant registers keeps
  it, since the chip's floorplan and the bumps are drawn to it.
- Cell power at full load is 9.907 mW against the release 1.1 target of
  9.97 mW, 0.063 mW of margin. The setup repair on scaled wires took the
  SLVT share from 8.9% (r23) to 11.2%.
- The routed ECO routes the whole block again (39 min in r25), because
  the detailed router of this machine's OpenROAD keeps the wires of only
  the nets that it routes. With it, `make signoff` from an empty build
  folder takes about 2 h 30 min.
- At a release the sign-off counts no extra bench, so the queue bank's
  write-gate mutant, which the queue bank probe catches, still survives
  there (29 of 30).
- Release 1.1's timing models carry single-value setup and hold checks,
  which at SS lie up to 7.8 ps short of flat timing for a 20 ps input
  transition and 31.0 ps for 80 ps (run r23's views). The main branch
  writes them as tables of the input transition, which the read-back
  judges (integration notes, section 4.2); no `make signoff` has run
  with them.
- The models' generator and their read-back time the input checks by the
  same method (one query per input, as the worst over its registers) and
  share their port-SPEF code, so the read-back is not an independent
  measurement of them.
- Design review rows T4 and T5 are open, since no metal-only ECO has been
  made. Row T6 is covered in part: a spare flip-flop of release 1.1 lies
  0.726 um from a macro against the 1.5 um that `make targets` now
  holds (`spare_clearance`). The place stage on the main branch keeps
  each group's whole box clear (1.824 um at the nearest on r25's scan
  database), which no build has taken past placement (design review,
  section 3).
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
