.. ============================================================================
.. r25_release.rst -- release 1.1 rebuilt in one make signoff
.. ============================================================================

==================================================================
r25 Release 1.1 rebuilt in one make signoff
==================================================================

Run r23 built release 1.1 in two passes of ``make signoff``, and missed
two of its targets: setup at SS (+1.8 ps against +25 ps) and hold at FF
(+4.1 ps against +10 ps). Its first sign-off failed on the port register
skew, because four scan chain ends in the sequencer
(``u_sequencer/row_q``) sat 63.3 ps after the mean at SS. Run r24's
global route repaired setup on scaled wires and read +78.0 ps on its
routed database, but its skew stage, run after the ECO's route, cost
36.5 ps of hold at SS and stopped. Reading r23's and r24's databases gave
four causes:

- The tree stage's port registers were those of the data ports only. The
  sign-off counts every input but the clocks and every output, so the
  chain heads and ends at ``scan_in`` and ``scan_out`` were never
  balanced: 1,997 of the sign-off's 2,014.
- Even with them counted, the tree stage could not shorten the chain
  above the four registers. It looked for chain buffers named
  ``delaybuf_*``, and the chain below the sequencer's clock gate carries
  the unit's prefix (``u_sequencer/delaybuf_68_core_clk`` to ``_73``).
- The skew stage ran after the ECO's route, so nothing repaired the hold
  that its swaps took from the paths launched by the swapped registers.
- The routed ECO repaired hold to 5 ps on the extracted wires, and the
  ECO's route moves hold by a few ps, so +4.1 ps was what the flow
  aimed at.

1. Changes
==========

The changes below are in commits c316b05, ed6bfd0 and 8405ec9.

- The port register list (``port_register_clocks`` in
  ``flow/common.tcl``) takes every input but the clocks and ``scan_en``,
  and every output, as the sign-off does. The tree stage, the skew stage
  and the clock report read the same list.
- The tree stage finds chain buffers by ``*delaybuf_*``, both above late
  port registers and above the macro gates.
- The skew stage runs on the routed database ahead of the routed ECO
  (``9_1_skew.odb``) and swaps only the clock cells of port registers
  more than 25 ps after the mean at SS, the tree's port window of 30 ps
  less 5 ps for the ECO's route.
- The routed ECO repairs setup to 30 ps and hold to 13 ps on the
  extracted wires, and the final database comes from the ECO's route.

2. Probes on earlier databases
==============================

Each change was first run on a copy of an earlier database. The tree
stage ran on r22's placement, the same as r23's and r24's, in three
versions:

===================================  ==========  ===========  ============  ============
Tree stage                           Port regs   Chain cut    SS window     Hold SS (ps)
===================================  ==========  ===========  ============  ============
r22 (data ports only)                1,997       3            -21.0, +22.7  (not read)
Sign-off's port list                 2,096       3            -21.0, +70.6  -112.4
Sign-off's list, prefixed chains     2,096       6            -20.6, +23.1  -68.8
===================================  ==========  ===========  ============  ============

With the old chain match the tree stage left the four
``u_sequencer/row_q`` registers at +69.5 to +70.6 ps at SS. With the
prefixed names it took out three more chain buffers, and every port
register lies inside the window. The macro gates' chains are the same in
all three.

The skew stage and the ECO ran on r24's routed database
(``9_route.odb`` with its extraction):

=========================================  ======  ==============  ==============  ===========
Skew stage                                 Swaps   Late after      Setup SS (ps)   Hold SS (ps)
=========================================  ======  ==============  ==============  ===========
Before any swap                            0       45 over 40 ps   +78.0           +34.3
Every register over 40 ps                  27      49, +41.4 ps    +40.8           -3.6
Port registers over 40 ps                  25      0, +39.2 ps     +40.8           -3.6
Port registers over 25 ps                  35      4, +39.4 ps     +41.0           -3.4
=========================================  ======  ==============  ==============  ===========

Swapping every late register moved the mean with it and left more
registers late than before. The swaps cost the same hold either way,
and the ECO after the swap of the port registers over 40 ps repaired
it with 14 hold buffers to +13.4 ps, with setup at SS at +41.4 ps and
nothing to repair there. The four registers still late in the last row
are r24's ``row_q`` chain ends, which its tree never balanced.

The clock report with the sign-off's port list fails on r23's final
database, which the old list passed (+27.9 ps at worst):

.. code-block:: text

   SS          343.3     -23.8      34.1         4
   FF          200.7     -14.6      29.7         0
   u_sequencer/row_q[2][8]$_DFFE_PP_/CLK                             34.1      29.7   OUTSIDE
   FAIL  4 of 2017 port registers outside +-30.0 ps of the mean

3. Build and verdicts
=====================

``make signoff`` ran from an empty build folder on a clean clone of
commit 8405ec9, from 06:19:55 to 08:48:23 UTC. Its status file reads:

.. code-block:: text

   layout       passed    7943 s
   four-state   passed       1 s
   views        passed     463 s
   power        passed     515 s
   views-check  passed     129 s
   scan-shift   passed      18 s
   signoff      passed     812 s
   targets      FAILED      97 s
   clock-report passed      56 s
   8 passed, 1 failed

The sign-off reads ``SIGNOFF PASS polecat_ms: 28 passed; not applicable:
lock, frozen, antenna, rebuilt, levels, record``. ``make targets`` fails
on the starting utilization alone, and passes every release 1.1 target:

.. code-block:: text

   FAIL  utilization          47.46% of the core with scan flip-flops, 46.11% before the swap (48% within 0.5 points)
   PASS  target_setup_slack_func_SS_ns setup at SS, func 0.109542 (release 1.1 target at least 0.025)
   PASS  target_hold_slack_func_FF_ns hold at FF, func 0.01336 (release 1.1 target at least 0.010)
   PASS  target_port_skew_ns  port-register skew of core_clk, worst corner 0.023755566146612506 (release 1.1 target at most 0.0529)
   PASS  target_full_cell_power     9.907 mW of cells and clock tree at full load (release 1.1 target at most 9.97 mW)

``signoff run signoff/polecat_ms.toml --release -j 5`` on the same build
folder, from 08:49 to 09:04 UTC, reads ``SIGNOFF PASS polecat_ms: 29
passed`` (runs/r25_release_verdict.txt). Its mutants check notes the one
survivor, the queue bank's write clock gate held open, since a release
counts no extra bench.

The layout's stages took the times below, with the slack that each
reported. The ECO stages read the extracted wires of the detailed route.

==========================  ========  ===============  ===============  =============================
Stage                       Time (s)  Setup SS (ps)    Hold FF (ps)     Note
==========================  ========  ===============  ===============  =============================
Floorplan, scan swap, grid  54.3
Global placement            228.6
Scan stitch, placement      67.2
Clock tree                  505.7                                       2,017 port registers, -20.6
                                                                        to +23.1 ps at SS
Tree repair                 541.3
Global route                1,580.9   +71.9            +19.7            overflow 0
Detailed route              2,186.7   +86.7            +6.7             0 markers, 26.2 GB
Skew stage                  141.2     +106.9           +5.2             25 cells above 20 port
                                                                        registers, hold -6.5 ps SS
Routed ECO repair           132.8                      +13.4 (est.)     11 hold buffers, 6 slew
                                                                        buffers, no setup repair
Routed ECO route            2,322.3   +103.2           +13.4            48,984 of 48,984 nets wired,
                                                                        0 markers, 26.5 GB
Finish                      79.3
==========================  ========  ===============  ===============  =============================

The skew stage clocks the late port registers earlier, which takes time
from the paths into them but gives the paths out of them more. On this
database setup at SS rose from +86.7 to +106.9 ps, and hold at SS fell
from +33.5 to -6.5 ps (``u_merge/m1_uop_q[36]``, a scan input). The
routed ECO repaired the 13 endpoints under 13 ps with 11 buffers.

4. Figures
==========

The figures below compare r25 with the first build of release 1.1 (r23)
and with release 1.0 (r18), each on its final database.

=====================================  ================  ================  ================
Figure                                 r18 (1.0)         r23               r25 (1.1)
=====================================  ================  ================  ================
Setup SS / TT / FF (ps)                +33.3 / +230.1 /  +1.8 / +211.6 /   +109.5 / +244.2 /
                                       +300.7            +295.1            +311.1
Hold SS / TT / FF (ps)                 +22.7 / +19.4 /   +20.3 / +12.4 /   +12.9 / +13.8 /
                                       +10.5             +4.1              +13.4
Port register skew SS (ps)             53.1              34.1              23.8
Clock-pin slew TT (ps)                 59.7              37.5              38.5
Mean insertion, skew SS (ps)           424.1, 96.1       343.3, 84.0       327.7, 79.2
Cells full / simple / idle (mW)        11.076 / 12.974   9.841 / 11.692    9.907 / 11.803
                                       / 1.298           / 0.936           / 0.995
Idle, sequencer simple-only            11.7%, 9.8%       9.5%, 7.6%        10.0%, 7.8%
IR drop VDD / VSS                      1.21% / 0.96%     1.19% / 0.95%     1.19% / 0.97%
SLVT share                             8.4%              8.9%              11.2%
Cells placed                           49,176            47,653            47,677
=====================================  ================  ================  ================

Setup at SS and hold at FF now meet the targets of release 1.1 with 84.5
and 3.4 ps to spare. The setup repair on scaled wires swapped more cells
to faster thresholds, so the SLVT share rose by 2.3 points and cell power
at full load by 0.066 mW against r23, which leaves 0.063 mW under the
target of 9.97 mW.

5. After the build
==================

The runs below read r25's final database after ``make signoff`` and
changed nothing in it.

- ``make power-breakdown`` (runs/r25_power_breakdown_final.txt) gives the
  tree at full load by level: root 0.013, trunk 24 cells 0.208, delay
  chains 79 cells 0.357, root and capture gates 0.012, unit gates 0.024,
  macro gates 0.108, branches 153 cells 0.388, leaves 404 cells 0.752,
  port pads 36 cells 0.150 and fab_clk 0.046 mW, 2.058 mW in all, of which
  0.689 mW ungated (r23: 2.056 and 0.647 mW). The 5,177 hold buffers draw
  0.239 mW at full load (r23: 5,410 and 0.260 mW).
- The clock report of commit 5385009, which adds the store macro gates,
  ran with the sign-off's SS and FF parasitics. It passes (every port
  register within 30 ps of the mean) and lists the eight store gates at
  263.0 to 298.1 ps at SS, 165.7 to 188.1 ps at FF, over 13 or 14 cells
  each, with no clock cell shared below the ``core_clk`` port (design
  review, row T2).
- The views of commit eb89086, whose models carry every input's setup and
  hold check as a table of the input transition, were made again from
  this database in a clone of their own (run r26): ``make views`` with
  two jobs took 18 min 57 s, and ``make views-check`` with
  ``READBACK_JOBS=2`` 15 min 34 s. The read-back passes 19 of 19, with no
  point of either model more than 0.00 ps unsafe at SS, TT or FF, among
  them the constraint tables at nine input transitions. These views are
  not part of release 1.1, whose models keep the writer's single values.

6. Open
=======

- The starting utilization stays 47.46%, a miss of ``make targets``
  (signoff/pending).
- Cell power at full load has 0.063 mW of margin to its target.
- The routed ECO's route takes 39 min, since it routes every signal net.
- At a release the write-gate mutant survives (29 of 30), since the
  queue bank probe is an extra bench.
