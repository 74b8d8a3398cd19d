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

The picture shows run r31's final database, the signed build of release
1.1.3, with its cells coloured by unit: the input buffer (orange) and
steering (yellow) along the west edge beside the decode-group pins, the
simple decoders (green), complex decoder (teal), sequencer (blue) and merge
(violet) across the top, the eight store macros (grey-blue) and the queue
with its six banks (pink) in the east. Signal pins are yellow on the die
edge: decode groups on the west, rename on the east, the control port,
clocks and resets on the north, scan on the south. The routed layout is in
`runs/polecat_ms_layout.png`.

## Targets and results

The table lists each target of the specification against the figure of
run r31 (release 1.1.3, commit 18421b3), with the check that gave it.

| Target | Limit | Measured | Source |
| --- | --- | --- | --- |
| Rename throughput | 6.0 micro-ops per cycle | 6.0 | sign-off `bench`, run r31 |
| Sequencer throughput | 4.0 micro-ops per cycle | 4.0 | sign-off `bench`, run r31 |
| Simple-instruction latency | 9 cycles at most | 8 | sign-off `bench`, run r31 |
| Flow latency | 12 cycles at most | 11 | sign-off `bench`, run r31 |
| Core clock at SS | 1.176 ns, WNS 0 | +45.6 ps extracted, TNS 0 (TT +215.5 ps, FF +292.8 ps); release 1.1 target +25 ps met | sign-off `slack`, run r31 |
| Hold at FF | 0 | +16.0 ps in func and shift; +47.1 ps SS, +31.8 ps TT; release 1.1 target +10 ps met | sign-off `slack`, run r31 |
| Routing overflow | 0 | 0 at global route | global route, run r31 |
| Routed DRC | 0 | 0 router markers after the route, the ECO's route and the hold stage's route; sign-off routing 0 violations; the DRC deck passes | sign-off `routing` and `drc`, run r31 |
| LVS | clean | pass (metal and vias traced to the cells' pins; the kit has no LVS deck) | sign-off `lvs`, run r31 |
| Clock slew at registers (TT) | 60 ps | 37.9 ps at most, 0 of 4,758 pins over; release 1.1 target 54 ps met | sign-off `clocks`, run r31 |
| Port register skew | 58.8 ps | 30.5 ps SS, 21.1 ps TT, 24.0 ps FF, no port register over; release 1.1 target 52.9 ps met | sign-off `clocks`, run r31 |
| Skew and insertion of core_clk | (reported) | skew 90.9 ps SS, 52.1 ps FF; mean insertion 346.6 ps SS, 204.4 ps FF; port registers -30.5 to +22.9 ps SS from the mean, 1 outside the project's +-30 ps (open item) | `make clock-report` with sign-off's SPEF, run r31 |
| Cells | about 48,000 | 41,326 at synthesis, 50,741 in the final database (taps, fill and macros aside) | sign-off `record` and `make targets`, run r31 |
| SLVT share | 32% at most | 1.9% (962 of 50,741 cells) of the final database and netlist | `make targets`, run r31 |
| Starting utilization | 48% | 47.72% on the outline frozen with the RTL (core 202.50 x 126.63 um) | `make targets`, run r31 |
| Static IR drop | 2.4% at full load, 3% at 1.25 times | 1.18% VDD and 0.94% VSS at full load, 1.47% and 1.18% at 1.25 times, at the bumps | sign-off `ir` and `make power`, run r31 |
| Full-load power | (reported) | 53.07 mW (cells 10.100 mW, macros at the specification's adder, an estimate); simple-only 36.34 mW, idle 25.53 mW; release 1.1 cell target 9.97 mW **missed** (open item) | sign-off `power` and `make power`, run r31 |
| Idle power | 15% of full load | 9.2% of cell power (0.926 against 10.100 mW) | `make power`, run r31 |
| Simple-only sequencer power | 10% of its full-load figure | 8.7% (0.044 against 0.511 mW; 7.0% with its clock tree) | `make power`, run r31 |
| Store macros enabled per cycle | 4 at most | mean 1.82 in full load, 0 in simple-only and idle; at most 4 at any edge on the final netlist | `make power`, run r31 |
| Memory BIST | all 14 macros, pass over AHB-Lite | the bench's BIST test passes on the final netlist, and the stuck bit planted in queue bank 3 fails it | sign-off `gatesim` and `faults`, run r31 |
| Die area | 27,100 um2 at most | 27,083 um2 (206.82 x 130.95 um) | sign-off `goals`, run r31 |
| Line and branch coverage | 90% | 99.5% and 99.4% | sign-off `coverage`, run r31 |
| Mutants caught | 85% and 70% | 100% and 100% (30 of 30, control 20 of 20) | sign-off `mutants`, run r31 |

## Status: release 1.1.3 signed off, one release target missed

**Release 1.1.3 is commit 18421b3. Its sign-off reads SIGNOFF PASS, and
SIGNOFF PASS with `--release`.** It mends three rows of the decode table
whose micro-ops did not carry the x86 meaning in 64-bit mode: RET now pops
its return address, CALL through RSP reads RSP before its push, and MOVS
and STOS run the flows of their rep forms in every form, because their
pointer steps follow the direction flag (interface datasheet, sections 4.2
and 4.3). The block was laid out again from the changed RTL with the flow
of release 1.1.2. Run r31 built it by `make gds` from an empty build
folder on a clean clone of commit f1fc43f, whose RTL, constraints and flow
are those of 18421b3, and then `make signoff` on that folder at commit
18421b3; the commits after it change documents, run records and the list
of open items only. The sign-off reads **SIGNOFF PASS** (29 passed, the
lock among them; frozen, antenna, rebuilt, levels and record not
applicable), and `signoff run signoff/polecat_ms.toml --release` on the
same build folder reads **SIGNOFF PASS** (30 passed, the record among
them; mutants 29 of 30 against 85%; runs/r31_release_verdict.txt). Release
notes: doc/release.rst, section 1. Run record: runs/r31_release.rst. The
figures of this README come from run r31.

One release 1.1 target is missed: full-load cell power is 10.100 mW
against 9.97 mW (9.914 mW in release 1.1.2, on a full-load case that the
decode change regenerated). It stands in signoff/pending after one build.
Every other release target is met: setup +45.6 ps at SS, hold +16.0 ps at
FF, port-register skew 30.5 ps, clock-pin slew 37.9 ps, sequencer 8.7%
and idle 9.2%.

The project's own steps of the same `make signoff` (`build/signoff/status`,
7 of 9 steps pass): the views (written three corners at a time),
their read-back 19 of 19 (0.00 ps on the unsafe side at SS, TT and FF), scan shift of the routed netlist
20 of 20, the sign-off, `make drop targets` (17 of 17) and the four-state
simulation pass. `make power` passes 34 of its 35 rules and fails the
full-load cell power target. `make clock-report` fails on one port
register, `u_input/g_entry[1].length_q[9]`, 30.5 ps before the mean at SS
against the project's window of 30 ps. The four-state simulation (RTL),
the power-up runs and scan shift of the placed netlist also pass in CI
(tests/ci.sh).

**Release 1.1.2** is commit 061a9ad (run r30), **release 1.1.1** commit
29a8d59 (run r28), which missed three release targets, **release 1.1**
commit 8405ec9 (run r25) and **release 1.0** commit 41ca48a (run r18),
each SIGNOFF PASS with `--release`; doc/release.rst, sections 2, 3 and
4.7, say how they were built. No ECO or metal-change script lies outside
the build: every stage of the flow runs in `make gds`.

What the integrator receives: the hand-off views (`make views`, with a
late and an early timing model of each corner, input setup and hold as
tables of the input transition) and the integration notes
(doc/integration.rst), whose detailed figures (insertion delays, model
read-back, spare cells, power by unit) are those of run r28 and were not
measured again on runs r30 and r31. The RTL was frozen at commit db4e792
(implementation plan, section 8.5); release 1.1 removed 31 constant
flip-flops, and releases 1.1.1 and 1.1.3 changed the decoding.

The sign-off of run r31's final database (the sign-off step of `make
signoff`, `signoff run signoff/polecat_ms.toml -j 5 --record`), check by
check:

| Check | Result |
| --- | --- |
| lock | pass: 3 of 3 items, 0 of 10 locked files missing or changed |
| size, design, bench, coverage, mutants, structure, crossings, equiv, gatesim, rtl | pass |
| placement, macros, grid, parasitics, corners, sdc, constrained, exceptions | pass |
| goals | pass: die area 27,083 um2 against 27,100, and the four bench goals |
| faults | pass: the stuck data bit planted in queue bank 3 fails the bench's BIST run |
| power, ir | pass: 53.07 mW, 1.18% drop on VDD and 0.94% on VSS |
| routing, lvs, drc | pass: 0 violations; the DRC deck passes |
| slack | pass: setup +45.6 ps SS, hold +47.1 ps SS, +31.8 ps TT, +16.0 ps FF, func and shift |
| clocks | pass: port skew 30.5 ps SS against 58.8 ps, clock-pin slew at most 37.9 ps at TT |
| electrical | pass: worst slew 279 ps at SS against 320 ps |
| record | not applicable in this run: it wrote its figures to `runs/signoff.csv` (`--record`) |
| antenna, levels, frozen, rebuilt | not applicable (no antenna rules in the kit, no hardened block, nothing frozen, no rebuilt view) |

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
| `make cts`, `make groute`, `make route`, `make eco`, `make trim`, `make hold`, `make finish`, `make gds` | Clock tree and its repair, global route, detailed route, the skew stage on the routed database (`9_1_skew.odb`, clock cells of the latest port registers in SLVT), routed ECO (extraction in its own session; slow clock leaves split by copies of their buffer, setup repaired to 30 ps and hold to 25 ps on the extracted wires, to `10_1_eco.odb`; a new route of every signal net to `10_eco.odb` and its extraction), the trim stage (threshold swaps only on the ECO's routed wires: port-register clocks, power and hold, to `10_2_trim.odb`), the hold stage (hold repaired to 15 ps on the ECO route's extraction and the block routed again, to `hold/10_eco.odb`), fill and the final database, and GDS, each stage to its own database in `build/pnr/`; `make finish` starts from `FINISH_STAGE` (`hold/10_eco` by default, `9_route` for an earlier stage) |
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

Release 1.1.3 (run r31; signoff/pending and doc/release.rst, section 1.4):

- Full-load cell power is 10.100 mW against the release 1.1 target of
  9.97 mW, after one build. Against run r30 the clock tree takes
  0.080 mW more and u_input, u_steer and the simple decoders 0.148 mW
  more; the full-load case was regenerated with the decode rows, and the
  workload's share was not separated from the layout's. The trim stage
  keeps 50 ps of setup at SS and left 3,102 LVT and 962 SLVT cells.
- `make clock-report` finds one port register,
  `u_input/g_entry[1].length_q[9]`, 30.5 ps before the mean at SS,
  outside the project's +-30 ps; the specification's port skew of 58.8 ps
  and the release target of 52.9 ps are met at 30.5 ps. The trim stage
  found 10 port registers more than 25 ps early and swapped no clock cell
  for them; why was not traced.
- The layout runs three routes of every net (detailed route, the routed
  ECO's and the hold stage's, 8,597 s in run r31), because the detailed
  router of this machine's OpenROAD keeps the wires of only the nets that
  it routes; the layout takes about 4 h 20 min.
- The test image's flows test the `rep` bit only on the path of A5h, so
  the bench cannot see `rep` for A4h, AAh and ABh at the ports.
- `flow/hold_eco.tcl` repeats about 35 lines of `flow/eco.tcl`.
- The integration notes' detailed figures come from run r28 (release
  1.1.1) and were not measured again on runs r30 and r31.
- The forms that the micro-ops cannot state, RIP-relative and indexed
  addresses among them, run as the undefined-opcode flow. They are common
  in compiled code, so a real workload would spend sequencer cycles that
  the throughput runs, which draw no such form, do not show.
- At a release the sign-off counts no extra bench, so the queue bank's
  write-gate mutant, which the queue bank probe catches, survives there
  (29 of 30 in run r31's `--release`).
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
the four-state simulation and the power-up runs. A run of `.ci/run` on a
clean clone of commit dfe47c5 with an empty home passed its 10 steps in
10 min 11 s; the commit after it changes this line only.
