.. ============================================================================
.. runs.rst -- table of implementation runs
.. ============================================================================

==================
Polecat-MS runs
==================

Every run that decided something is listed below, newest last. Slacks are at
the slow corner (SS, 0.63 V, 100 C) in the functional mode, with 5% derates
and the specification's uncertainties. Area is standard-cell area without the
14 macros (7,022 um2), and hold is at the fast corner once a tree is built.

.. list-table:: Runs
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
   * - r01 first synthesis
     - 4b3d1f4
     - synthesis
     - +14.5
     - 0
     - -12.4 (ideal clocks)
     - n/a
     - n/a
     - 47,243
     - 5,391
   * - r02 first placement
     - 607a88f
     - detailed placement
     - -131.7
     - -10,771
     - not judged
     - n/a
     - n/a
     - 47,243 and scan
     - 5,883 after scan swap
   * - r03 restructured decode, 48% floorplan
     - 0c5b435
     - detailed placement
     - -2.0
     - -19.5
     - not judged
     - n/a
     - n/a
     - 41,031 and scan
     - 5,315 (12,337 with macros)
   * - r04 floorplan drop at 75 mW
     - 5d4f517
     - power grid, drop 3.24% and 3.70% aligned, 2.18% and 2.40% shifted
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 41,031 and scan
     - 5,222 after scan swap
   * - r05 clock tree, macros on register leaves
     - 5c1592e
     - clock tree and repair
     - -46.1
     - -363
     - -36.5
     - n/a
     - n/a
     - 49,588
     - 6,098 (13,120 with macros)
   * - r06 global route and repair
     - defe2e4
     - global route
     - -10.3
     - -17.9
     - -9.3
     - 0
     - n/a
     - 50,743
     - 6,198 (13,220 with macros)
   * - r07 first detailed route
     - a28bb3c
     - detailed route, first pass
     - not extracted
     - not extracted
     - not extracted
     - 0
     - 29,371 after the first pass
     - 50,743
     - 6,198 (13,220 with macros)
   * - r08 frozen RTL, spread placement
     - 5a11755
     - detailed placement
     - -51.2
     - not read
     - not judged
     - n/a
     - n/a
     - 41,381
     - 5,256 (12,420 with macros and taps)
   * - r08 clock tree, delay cells for hold
     - 5a11755
     - clock tree and repair
     - +3.4
     - 0
     - +1.7
     - n/a
     - n/a
     - 45,627
     - 5,782 (12,946 with macros and taps)
   * - r08 global route, plain hold buffers
     - 90afb72
     - global route
     - 0.0
     - 0
     - -52.9
     - 0
     - n/a
     - 46,592
     - 5,867 (13,032 with macros and taps)
   * - r09 detailed route of r08
     - 90afb72
     - detailed route, sixth pass running
     - not extracted
     - not extracted
     - not extracted
     - 0
     - 24,952, 6,179, 5,299, 1,542 and 1,043 after the first five passes
     - 46,592
     - 5,867 (13,032 with macros and taps)
   * - r10 west strip blockage, placement trial
     - edb1751
     - detailed placement
     - -3.5
     - -10.0
     - not judged
     - n/a
     - n/a
     - 41,381
     - as r08
   * - r10 west strip blockage, clock tree
     - edb1751
     - clock tree and repair
     - -1.7
     - -1.7
     - +5.4
     - n/a
     - n/a
     - not counted
     - 12,902 with macros and taps
   * - r11 global route of r10
     - 57aee53
     - global route and repair
     - +0.1
     - 0.0
     - +9.1
     - 0
     - n/a
     - 46,008
     - 12,981 with macros and taps
   * - r11 detailed route of r10
     - 8cd212f
     - detailed route (nine passes), fill
     - -24.1 (extracted)
     - -87.4
     - -14.8 (extracted); sign-off -8.6
     - 0
     - 592 router markers (568 Rect Only)
     - 46,008
     - 12,981 with macros and taps
   * - r12 routed ECO of r11
     - d93c550
     - ECO repair, route of the changed nets (two passes), fill, full sign-off
     - -1.1 (sign-off)
     - -2.1
     - -7.6 FF (sign-off)
     - 0
     - 286 router markers, 210 at sign-off (112 shorts); deck 8 in 59 windows
     - 47,409
     - 5,916.5 cell area (sign-off)
   * - r12b sign-off of r12 under the current configuration
     - 48f1d05
     - full sign-off (fault list, die-area goal), SIGNOFF OPEN, 24 passed
     - -1.1 (sign-off)
     - -2.1
     - -7.6 FF (sign-off)
     - 0
     - 210 at sign-off (110 shorts); deck 8 in 59 windows
     - 47,409
     - 5,916.5 cell area (sign-off)
   * - r13 tree stage from the frozen placement
     - dd6073f
     - clock tree and repair
     - +3.0
     - 0
     - +7.2
     - n/a
     - n/a
     - not counted
     - 12,964 with macros and taps
   * - r13 global route, margins 25, 30 and 15%
     - dd6073f
     - global route and repair
     - +20.0
     - 0
     - -27.4
     - 0
     - n/a
     - 7,668 hold buffers
     - 13,372 with macros and taps
   * - r14 rebuild from an empty build folder, to the tree stage
     - 9656a6c
     - clock tree and repair
     - +3.0
     - 0
     - +7.2
     - n/a
     - n/a
     - not counted
     - 12,964 with macros and taps (as r13)
   * - r14 global route, hold margin 20 ps
     - 9656a6c
     - global route and repair
     - +20.0
     - 0
     - +17.3
     - 0
     - n/a
     - 2,765 hold buffers at this stage
     - 13,215 with macros and taps
   * - r14 detailed route
     - 9656a6c
     - detailed route, 3 h 38 min
     - not extracted
     - not extracted
     - not extracted
     - 0
     - 20,302 after pass 1, 102 after pass 4, 4 at the end
     - as above
     - as above
   * - r15 rebuild from the floorplan, to the tree stage
     - 9e633af
     - clock tree and repair
     - -3.3
     - -5.9
     - +7.5
     - n/a
     - n/a
     - 3,447 hold buffers at this stage
     - 13,069 with macros and taps
   * - r15 global route, capacities by layer
     - 9e633af
     - global route and repair
     - +24.0
     - 0
     - +19.3
     - 0
     - n/a
     - 2,385 hold buffers at this stage
     - 13,264 with macros and taps
   * - r15 detailed route, sign-off without ECO
     - 9e633af
     - detailed route 2 h 0 min, fill, GDS, full sign-off
     - +26.8 extracted
     - 0
     - +10.3 extracted
     - 0
     - 14,581 after pass 1, 36 after pass 4, 0 at the end; deck 0
     - not counted
     - 6,099.8 of standard cells (sign-off)
   * - r15e routed ECO on r15 (stopped)
     - 93273fc
     - ECO repair (21 slews at the 15% margin, one clock leaf split, 54 nets to route), ECO route stopped in its second pass
     - +26.8 before the ECO
     - 0
     - +9.5 before the ECO
     - 0
     - 1,025 after the ECO route's first pass (78 min on six threads)
     - not counted
     - n/a
   * - r16 ``make signoff`` from an empty build folder
     - 93273fc to the route, 25b078d after it
     - global route at the 30% slew margin, detailed route 2 h 22 min (15 min paused), no ECO needed, fill, GDS, views, full sign-off SIGNOFF PASS, power, targets
     - +30.2 extracted
     - 0
     - +10.0 extracted
     - 0
     - 14,884 after pass 1, 39 after pass 4, 0 at the end; deck passed
     - not counted
     - 6,115.2 of standard cells (sign-off)
   * - r17 ``make signoff`` in one piece from an empty build folder
     - b50191f
     - the whole ``make signoff``, 4 h 9 min 6 s, 9 of 9 steps; detailed route 1 h 51 min 52 s, no ECO needed; full sign-off SIGNOFF PASS
     - +34.1 extracted
     - 0
     - +10.4 extracted
     - 0
     - 14,884 after pass 1, 37 after pass 4, 0 at the end; deck passed
     - 49,179 (sign-off ``record``)
     - not copied from the report
   * - r18 release: ``make signoff`` from an empty build folder, then ``--release``
     - 08bf5d2
     - the whole ``make signoff``, 3 h 36 min 47 s, 9 of 9 steps; detailed route 1 h 19 min, no ECO needed; sign-off SIGNOFF PASS; ``signoff run --release`` SIGNOFF PASS (30 passed)
     - +33.3 extracted
     - 0
     - +10.5 extracted
     - 0
     - 14,776 after pass 1, 40 after pass 4, 0 at the end; deck passed
     - 49,176 (``make targets``)
     - 6,115.3 of standard cells (sign-off)
   * - r19 power breakdown of release 1.0, rebuilt, at the tree stage and global route
     - 41ca48a (database)
     - tree and global-route databases measured, no layout change; cell power 11.319 / 13.377 / 1.356 mW full load, simple-only and idle at global route, estimated
     - +25.3 (global route)
     - 0
     - +17.1 (global route)
     - 0
     - n/a
     - 49,176
     - 13,280 with macros and taps
   * - r20 tree variants c1 and c2 on release 1.0's placement
     - b3e5678 (c1)
     - tree stage (c1, c2) and global route (c1); cell power 10.262 mW full load and 0.999 mW idle at global route, estimated (r19: 11.319 and 1.356)
     - +25.3 (c1, global route)
     - 0
     - +18.9 (c1, global route)
     - 0
     - n/a
     - not counted
     - not counted
   * - r21 first full build of the 1.1 changes, ``make signoff`` from an empty build folder
     - b3e5678
     - the whole ``make signoff`` (layout 8,392 s beside other jobs); the routed ECO's route kept 66 of 49,451 nets wired; sign-off of the routed database without the ECO SIGNOFF FAIL (slack, ir, drc)
     - -17.6 extracted (no ECO)
     - -68.0
     - +12.0 extracted
     - 0
     - 0 router markers; DRC deck 14 V7.AUX.1
     - 48,086 (``make targets``)
     - 5,898.8 (sign-off)
   * - r22 tree with 6 um chain reach and global route at a 50 ps setup margin, on the frozen outline
     - 5091214
     - placement, tree, repair and global route (t1; t0 with r21's tree stopped after its tree stage); cell power 10.040 / 12.060 / 0.972 mW full load, simple-only and idle at global route, estimated (r21: 10.248 / 12.285 / 1.101); sequencer simple-only 6.8% (r21 12.4%)
     - +50.0 (global route)
     - 0
     - +19.0 (global route)
     - 0
     - n/a
     - not counted
     - 25,642.6 core
   * - r23 release 1.1: ``make signoff`` from an empty build folder, then again after the skew stage
     - 5091214, 6d3c4dd
     - the whole ``make signoff`` (first pass 2 h 28 min, layout 7,954 s with the routed ECO's full route of 2,413 s; second pass 26 min); first sign-off FAIL on port skew (63.3 ps), second SIGNOFF PASS (28 passed), 8 of 9 steps (targets: setup, hold, utilization)
     - +1.8 extracted
     - 0
     - +4.1 extracted
     - 0
     - 0 router markers after the route and after the ECO route; DRC deck passed
     - 47,653 (``make targets``)
     - 5,857.4 (sign-off)
   * - r24 setup repair at global route on wires 1.25 times the estimate, from r22's tree database
     - 8e1df6c (script)
     - global route, detailed route, routed ECO (+78.2 ps SS, 48,863 of 48,863 nets wired); skew stage stopped on its guard (hold -4.1 ps SS); cell power 9.869 / 11.740 / 0.965 mW on the routed database (sign-off power check); no finish, views or sign-off
     - +78.0 extracted (no ECO)
     - 0
     - +3.8 extracted
     - 0
     - 0 router markers
     - not counted
     - 13,027 design area (global route)
   * - r25 release 1.1: one ``make signoff`` from an empty build folder; port registers as sign-off counts them, skew stage ahead of the routed ECO, ECO margins of 30 and 13 ps
     - 8405ec9
     - the whole ``make signoff`` (2 h 28 min 28 s, layout 7,943 s with the routed ECO's full route of 2,322 s); SIGNOFF PASS (28 passed), 8 of 9 steps (targets: utilization); ``--release`` SIGNOFF PASS (29 passed); every release 1.1 target met
     - +109.5 extracted
     - 0
     - +13.4 extracted
     - 0
     - 0 router markers after the route and after the ECO route; DRC deck passed
     - 47,677 (``make targets``)
     - 5,872.8 (sign-off)
   * - r26 views of r25's final database with the input constraint tables
     - eb89086
     - ``make views`` (18 min 57 s) and ``make views-check`` (15 min 34 s, 19 of 19, 0.00 ps unsafe at SS, TT and FF) in a clone of their own; no layout stage
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - r27 first layout of the x86 decode rules, checks after the opcode-length select
     - c020100
     - ``make gds`` from an empty build folder, stopped during global route: placement -52.1 ps into ``u_steer``, tree repair -62.7 ps (1,322 s), global route's first repair +53.4 ps at SS
     - +53.4 (global route, first repair)
     - 0
     - +19.1 FF (global route)
     - not read
     - n/a
     - 41,550 at synthesis
     - n/a
   * - r28 release 1.1.1: x86 decode rules with per-length checks, power-up assertion, one slew margin
     - e10acc0 (layout), 29a8d59 (release)
     - ``make gds`` from an empty build folder (layout 11,824 s, the ECO's route of every net 3,404 s), then ``make signoff`` on it; SIGNOFF PASS (28 passed), ``--release`` SIGNOFF PASS (29 passed); release 1.1 targets missed: hold at FF, port skew, full-load cell power
     - +101.0 extracted
     - 0
     - +0.73 extracted
     - 0
     - 0 router markers after the route and after the ECO route; DRC deck passed
     - 50,400 (``make targets``)
     - 6,121.9 (sign-off)
   * - r29 routed ECO with leaf copies and 25 ps hold margin, trim stage, hold stage
     - 2aa0092
     - stages up to the detailed route and its extraction copied from r28's build folder (commit e10acc0, the same RTL, constraints and flow up to the route), then the skew stage, the routed ECO (867 hold buffers, two leaves split by 10 buffer copies; its route 2,643 s), trim (23 clock and 16,885 power swaps), hold stage (11 buffers) and its route, and ``make signoff``: SIGNOFF PASS (28 passed), ``make targets`` 0 failed, cell power 9.916 mW full load, ``make clock-report`` failed on ``u_queue/rn_uop[365]`` 30.1 ps before the mean at SS; the machine that held the build folder was replaced while the views' read-back and the ``--release`` run were running, and no file of it was kept, so these figures are those its logs printed then
     - +30.9 extracted
     - 0
     - +15.8 extracted
     - n/a (copied stages)
     - 0 router markers after the hold stage's route
     - not kept
     - not kept
   * - r30 release 1.1.2: routed ECO with leaf copies, trim stage with a second port-window round, hold stage
     - 061a9ad (layout and release)
     - ``make signoff`` from an empty build folder (layout 16,234 s, three routes of every net 8,974 s); SIGNOFF PASS (29 passed), ``--release`` SIGNOFF PASS (30 passed); every release 1.1 target met (cells 9.914 mW full load, port skew 30.3 ps, hold +16.0 ps FF); ``make clock-report`` fails on one port register 30.3 ps before the mean
     - +43.2 extracted
     - 0
     - +16.0 extracted
     - 0
     - 0 router markers after each of the three routes; DRC deck passed
     - 51,267 (``make targets``)
     - 6,183.8 (sign-off)
   * - r31 release 1.1.3: RET, CALL RSP and string forms mended, laid out again with release 1.1.2's flow
     - f1fc43f (layout), 18421b3 (sign-off, release)
     - ``make gds`` from an empty build folder (layout 15,734 s, three routes of every net 8,597 s), then ``make signoff``; SIGNOFF PASS (29 passed), ``--release`` SIGNOFF PASS (30 passed); full-load cell power 10.100 mW misses 9.97 mW, every other release 1.1 target met; ``make clock-report`` fails on one port register 30.5 ps before the mean
     - +45.6 extracted
     - 0
     - +16.0 extracted
     - 0
     - 0 router markers after each of the three routes; DRC deck passed
     - 50,741 (``make targets``)
     - 6,136.9 (sign-off)
