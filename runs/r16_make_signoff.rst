.. ============================================================================
.. r16_make_signoff.rst -- make signoff from an empty build folder, and the
.. routed ECO's cost measured on r15
.. ============================================================================

=====================================================================
r16: ``make signoff`` from an empty build folder; the ECO's cost
=====================================================================

Run r16 is ``make signoff`` on a clean clone of commit 93273fc with an
empty build folder, started at 22:05:08 UTC. Beside it, run r15e took
r15's routed database through the routed ECO of the same commit, to
repair r15's seven slews; its route was stopped, and what it measured
changed the ECO stage (commit d09755d). This record gives the changes,
the ECO's measured cost, and r16's stages as far as they ran.

1. Changes
==========

- Global route repairs slews with a 30% margin on its estimates, up from
  15% (commit 5014c61). r15's extracted wires at SS put 99 pins over the
  272 ps that the 15% margin repairs to and 7 over the 320 ps limit: AO21x1
  and NAND2x1 drivers on single loads 56 to 84 um away (queue write data
  into bank 2's wrapper, one store net), whose wires read 20 to 23 fF
  extracted, so extraction raised those slews by at least 1.26 times over
  the estimate. 30% holds a rise of up to 1.43 times.
- The routed ECO repairs tie fanout only where a pin of the routed
  database's electrical report lies on a tie net (commit 93273fc). Run on
  every ECO, the repair gave r15's database 555 tie cells (142 + 8 + 405)
  and as many new nets to route, though no tie net missed a limit there.
  The test on r15's routed database counted 1 tie-net pin in a report with
  one and 0 in one without.
- ``make signoff`` runs the steps after the layout in four groups side by
  side (views, their read-back and scan shift; the sign-off run and the
  targets; power; the four-state simulation), logs each step to
  ``build/signoff/logs`` and writes each step's wall time to the status
  file; the sign-off run records its figures (``--record``) (commits
  5014c61 and 1129dd9). In r16 the steps still run one after another
  (commit 93273fc), which on r12's figures takes about 1 h 30 min after
  the layout.
- The routed ECO runs only where the routed database misses a sign-off
  limit: setup or hold below 0, a slew, capacitance or fanout violation,
  or a register clock pin over 60 ps at TT. Once it runs, it still splits
  clock leaves from 50 ps, which leaves 10 ps for its own rerouted wires.
  A database that it passes through unchanged is copied by the ECO route
  stage instead of being swept by the router (commit d09755d). On r15's
  routed database the ECO route stage read 0 nets to route and wrote a
  byte-identical copy.

2. The routed ECO on r15 (run r15e)
===================================

The ECO stage of commit 93273fc on r15's routed database (global route
at the 15% slew margin), extraction in its own session first:

- Routed figures: setup +26.8 ps SS, +300.7 ps FF; hold +23.5 ps SS,
  +9.5 ps FF; 7 slew violations; 0 register clock pins over 60 ps at TT;
  1 clock net with pins over 50 ps (``port_pad_net_207207``, 12 sinks,
  59.5 ps).
- Repair (8 min 31 s): one delay chain of 5 buffers moved below
  ``u_sequencer/leaf_gate_0``; the clock net split into 4 groups with 4
  leaf buffers; no tie net repaired; ``repair_design -slew_margin 15`` on
  the extracted wires found 21 slew violations and resized 5 cells and
  inserted 15 buffers in 19 nets; no setup or hold repair. 35 nets lost
  their wires, and 54 nets were left to route.
- Route on six threads, beside r16's tree, tree repair and global route:
  the first pass took 78 min 19 s and left 1,025 markers. The second pass
  had not ended after 40 minutes, when the route was stopped: r16's
  detailed route needs about 27 GB and this one held 23 GB, more than the
  machine's 47 GB together.

The detailed router sweeps the whole block in every pass, whatever the
number of nets without wires: its first pass over 54 nets cost about as
much as a first pass over all 50,717. A routed ECO therefore costs one to
two hours, which ``make signoff`` cannot carry within five hours. The
ECO stays for a routed database that misses a limit, and the stages
before it must leave nothing to repair: global route with the 30% slew
margin, and clock leaves judged at the specification's 60 ps.

3. Run r16: stage times
=======================

.. list-table:: Stage times of r16 (wall clock, ``build/pnr/logs/*.time``)
   :header-rows: 1

   * - Stage
     - Time
     - Peak memory
     - Beside it
   * - Synthesis
     - 3 min 15 s
     - 0.5 GB
     - r15e's ECO repair, and a sign-off run of r15 started by mistake
       and stopped after 30 minutes
   * - Floorplan, scan swap, power grid
     - 2 min 18 s
     - 1.4 GB
     - the same
   * - Global placement
     - 10 min 24 s
     - 1.2 GB
     - the same
   * - Scan stitch, port buffers, repair, detailed placement
     - 2 min 34 s
     - 1.8 GB
     - the same
   * - Tree (``flow/cts.tcl``)
     - 27 min 8 s
     - 1.5 GB
     - r15e's ECO route (six threads)
   * - Tree repair (``flow/cts_repair.tcl``)
     - 18 min 9 s
     - 2.4 GB
     - the same
   * - Global route and repair
     - 46 min 14 s
     - 3.2 GB
     - the same, and a CI run on a clean clone (21 min 46 s)

The placed databases of r16 write the same DEF as r15's (5_scan and
6_place compared), so r16's layout equals r15's up to the tree and
differs from global route on, where the slew margin changed.

The tree stage spends most of its time hanging the 14 macro clock gates
on register leaves: a copy of the stage with a time stamp before each
top-level command, run on r15's placement, took 23 min 51 s, 17 min 28 s
of it in that loop, which estimates the parasitics of the whole block
after every trial connection (up to six for each gate). It wrote the
same database as r15's tree stage.

4. Run r16: global route
========================

.. list-table:: Global route and its repair, r15 and r16
   :header-rows: 1

   * - Figure
     - r15 (15% slew margin)
     - r16 (30%)
   * - Slew violations found on the estimates
     - 49
     - 129
   * - Cells resized, buffers inserted
     - 15, 75 in 48 nets
     - 38, 196 in 107 nets
   * - Hold endpoints repaired at FF
     - 2,526
     - 2,531
   * - Setup SS, hold FF after repair (estimates)
     - +24.0 ps, +19.3 ps
     - +25.3 ps, +19.3 ps
   * - Standard-cell area
     - 13,264 um2
     - 13,280 um2
   * - Overflow
     - 0 (31.17% of resources)
     - 0 (31.17%)

5. Run r16: detailed route
==========================

The route ran on 14 threads for 2 h 21 min 35 s of wall time (peak
26.5 GB), of which 15 min 36 s stood paused (the two routes of r15e and
r16 did not fit in memory together; r15e's was then stopped), and 25
minutes ran beside a second copy of the same route (below). The passes
left 14,884 / 1,793 / 1,127 / 39 / 5 / 5 markers, and the stubborn-tile
pass 0 (r15: 14,581 / 1,495 / 1,154 / 36 / 6, then 0). The router's own
times: 54 min 54 s (with the pause), 42 min 47 s, 23 min 53 s, 10 min
3 s, 1 min 25 s, 17 s, and 4 min 34 s for the stubborn tiles.

r16's top-level make was stopped at 00:24 UTC, 30 minutes after the route
started (15 of them paused), by a watcher
script of this run, which was to restart ``make signoff`` from the ECO
stage on main's head once the route had ended and took the route's time
file, which ``time`` writes when the stage starts, for its end. The make
that the watcher started began a second route of the same database; it
was stopped after 25 minutes, and its log was written over the first
route's (the passes above are read from the surviving lines). The first
route and the layout's own make (``make gds``, started by r16's
``make signoff``) ran on. By then the clone had commit d09755d's ECO
scripts, which that make ran.

6. Run r16: routed ECO stage
============================

Extraction in its own session, then the ECO stage of commit d09755d on
the routed database:

- setup +30.2 ps SS and +299.3 ps FF, hold +23.8 ps SS and +6.6 ps FF,
  TNS 0 (r15: +26.8, +300.7, +23.5, +9.5);
- 0 slew, capacitance or fanout violations (r15: 7 slews at SS);
- 0 register clock pins over 60 ps at TT, one clock net with pins over
  50 ps;
- "No repair needed": the stage copied the routed database, and the ECO
  route stage copied it again without routing.

The 30% slew margin at global route left no slew to repair, so the
routed ECO did not run and the database that is judged is the detailed
route's.

7. Run r16: ``make signoff`` after the layout
=============================================

``make signoff`` of commit 25b078d on r16's clone, started at 02:29:51
UTC once the layout's own make had written the GDS (02:29). Its layout
step ran the ECO stage once more (4 min 22 s; the ECO stage had copied
the routed database with the routed database's own time, older than its
extraction, so make found it out of date; commit c664a8a stamps such
copies) and passed. The status file, with each step's wall time:

.. list-table:: Steps after the layout (``build/signoff/status``)
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - layout (``make gds``)
     - passed
     - 4 min 22 s
   * - four-state
     - passed
     - 4 s
   * - views
     - passed
     - 12 min 19 s
   * - views-check
     - passed, 13 of 13
     - 1 min 49 s
   * - scan-shift (routed netlist)
     - passed, 20 of 20
     - 46 s
   * - power
     - passed, 33 of 33
     - 21 min 9 s
   * - signoff
     - SIGNOFF PASS
     - 33 min 19 s
   * - targets, clock report
     - passed, 10 of 10; clock report passed
     - 4 min 12 s; 2 min 29 s

The sign-off run (``signoff run signoff/polecat_ms.toml -j 5 --record
--out build/signoff/full``) read **SIGNOFF PASS**: 28 checks passed;
lock, frozen, antenna, rebuilt, levels and record were not applicable
(lock: the clone had no lock folder beside it; record: it wrote 23
figures to ``runs/signoff.csv``, committed from this run). Figures:

- slack: setup +30.2 ps SS, +227.8 ps TT, +298.9 ps FF; hold +23.8 ps
  SS, +20.2 ps TT, +10.0 ps FF (``scan_in[12]`` to
  ``u_sequencer/row_q[3][1]``), the same in shift; output hold +25.6 ps
  at FF;
- routing 0 violations, 0 shorts, 0 of 50,835 signal nets open; LVS 0
  shorts, 0 of 50,837 nets open; the DRC deck ran 258 rules and passed;
- clocks: clock-pin slew at most 59.9 ps at TT (``u_queue/rn_uop[287]``),
  port skew 53.3 / 42.0 / 34.8 ps at SS / TT / FF against 58.8 ps;
- electrical: 0 pins over 320 ps, worst 265.7 ps at SS (r15: 7 pins,
  341.5 ps);
- power 54.61 mW at TT (full load); IR 1.21% on VDD, 0.96% on VSS;
- goals: die 27,083 um2 against 27,100; gatesim: all 11 bench runs on
  the synthesised and the final netlist from four starts, BIST among
  them; faults: the stuck bit planted in queue bank 3 fails the BIST run.

``make power`` (33 of 33): full load 54.611 mW (cells 11.075 mW, of
which clock tree 3.011 mW; macros 43.535 mW with the specification's
adder, an estimate), simple-only 37.581 mW, idle 25.903 mW. Idle cell
power 11.7% of full load (at most 15%; r12 9.9%); the sequencer and
expanders in the simple-only run 9.8% of their full-load power (at most
10%; 7.3% with their clock tree; r12 6.5%). Store macros enabled per
cycle: mean 1.948 at full load, at most 4 at any edge in every bench run
on the final netlist. IR at 1.25 times full load: 1.509% on VDD and
1.205% on VSS (at most 3%).

``make views-check`` (13 of 13): every model arc within 0.4 ps of the
flat timing without derates at SS, TT and FF; with the block's derates
the largest difference is 39.6 ps at SS (``rn_uop_valid`` clock to
output), 29.3 ps at TT and 23.4 ps at FF. Mean register arrival at FF:
229.2 ps ``core_clk``, 63.7 ps ``fab_clk`` (flat, with derates).

8. Time of ``make signoff``
===========================

From 22:05:08 to 03:14:13 UTC: 5 h 9 min (the second ``make signoff``
44 min 21 s, 9 passed, 0 failed). That includes the
route's 15 min 36 s pause, 25 minutes of a second route beside it, and
the ECO stage run twice (4 min 22 s). Without them, about 4 h 30 min,
of which the detailed route is about 2 h, global route 46 min, tree and
tree repair 45 min, and the steps after the layout side by side
36 minutes (the sign-off run and the targets after it).

The targets (``make drop targets``, 10 of 10): SLVT 8.4% (4,129 of
49,173 cells), starting utilization 47.95%, the floorplan drop estimate
charged with the recorded 54.6 mW 1.00% on VDD and 1.02% on VSS at the
sign-off's bumps (1.40% and 1.39% shifted to four bumps a rail). The
clock report on the sign-off's SS and FF parasitics: register skew
96.1 ps SS and 65.0 ps FF, mean insertion 424.0 ps SS and 247.7 ps FF,
port registers -25.0 to +10.9 ps from the mean at SS and -22.9 to
+14.9 ps at FF, none outside +-30 ps.
