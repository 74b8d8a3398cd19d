.. ============================================================================
.. r23_release.rst -- release 1.1 build, sign-off and skew stage
.. ============================================================================

==================================================================
r23 Release 1.1 build, sign-off and skew stage
==================================================================

Run r23 built release 1.1 by ``make signoff`` from an empty build folder
on a clean clone of commit 5091214, with 8 threads in the layout stages
and 14 in the routed ECO's route. The clone took commit cfe4737 before
its views step, which changes the views' scripts and no layout input.
Its tree, repair and global route repeat run r22's logs line for line.

1. Stages
=========

The stage times of the first ``make signoff`` are listed below, from
``build/pnr/logs/*.time``.

==========================  ===========  ============
Stage                       Time (s)     Peak memory
==========================  ===========  ============
Synthesis                   about 77
Floorplan, scan, grid       58.7         1.4 GB
Global placement            285.6        1.2 GB
Scan stitch, placement      69.9         1.7 GB
Tree                        527.3        1.5 GB
Tree repair                 627.1        2.4 GB
Global route and repair     1,260.4      3.1 GB
Detailed route              2,393.8      25.8 GB
Routed ECO repair           129.1        3.2 GB
Routed ECO route            2,413.0      26.1 GB
Finish                      84.1         3.2 GB
Layout step in all          7,954
==========================  ===========  ============

The views took 462 s, power 511 s, the read-back 132 s, the sign-off 762
s, beside each other. The first ``make signoff`` ran from 00:56 to 03:24
UTC.

2. Routed ECO
=============

The detailed route left 0 markers. The ECO stage's own extraction read
setup -8.1 ps at SS (``u_merge/m1_uop_q[356]``), hold +5.2 ps at FF, and
one leaf over the clock-pin slew limit:

.. code-block:: text

   slow  setup     -8.1 ps  tns       -8.1 ps   hold     38.5 ps  tns        0.0 ps
   Register clock pins over 60.0 ps at the typical corner: 1
   Clock net clknet_2_1_0_u_merge\/_3539_: 8 sinks, 115.6 ps at the typical corner, 4 groups
   Nets routed again: 10
   Nets to route again after the changes: 17

The ECO route then routed every signal net again from its guides, since
this OpenROAD keeps the wires of only the nets that it routes (run r21):

.. code-block:: text

   Signal nets to route: 48960
   Router markers: 0
   Signal nets wired: 48960 of 48960
   slow  setup      1.8 ps  tns        0.0 ps   hold     31.7 ps  tns        0.0 ps
   fast  setup    300.9 ps  tns        0.0 ps   hold      9.1 ps  tns        0.0 ps

3. First sign-off and the skew stage
====================================

The sign-off of the first pass failed one item:

.. code-block:: text

   fail port_skew/func/SS/core_clk: 0.063293 ns (at most 0.0588), u_sequencer/row_q[2][8]$_DFFE_PP_/CLK at 0.4104, mean 0.3471; 4 of 2014 port registers over
   SIGNOFF FAIL polecat_ms (not signed off): 27 passed; failed: clocks

The four registers were the latest of the block (410.4 ps against a mean
of 347.1 ps at SS). The tree stage balances 1,997 port registers, which
it finds by tracing the data ports, and the sign-off counts 2,014; these
four are among the 17 more. Commit 6d3c4dd added the skew stage, which
swaps the clock cells above registers more than 40 ps after the mean to
SLVT where every register below a cell is more than 15 ps after it. A
threshold swap keeps footprint and pins, so no wire changes:

.. code-block:: text

   Registers later than 40 ps after the mean at SS: 236
   Clock cells swapped to SLVT: 67
   Registers later than 40 ps after the mean at SS after the swap: 32, latest +43.2 ps
   slow  setup      1.8 ps  tns        0.0 ps   hold     20.3 ps  tns        0.0 ps
   fast  setup    296.5 ps  tns        0.0 ps   hold      4.5 ps  tns        0.0 ps

``make signoff`` then ran again on the same build folder from 03:40 to
04:06 UTC, remaking the skew stage, the finish, the GDS, the views and
every step.

4. Verdicts
===========

The second pass's steps are listed below (``build/signoff/status``).

============  =======  ========
Step          Result   Time (s)
============  =======  ========
layout        passed   247
four-state    passed   2
views         passed   775
power         passed   801
views-check   passed   189
scan-shift    passed   22
signoff       passed   1,118
targets       FAILED   105
clock-report  passed   66
============  =======  ========

The sign-off reads ``SIGNOFF PASS polecat_ms: 28 passed; not applicable:
lock, frozen, antenna, rebuilt, levels, record``. ``make targets`` fails
on the starting utilization (47.46%), setup at SS in func (+1.8 ps against
the target of +25 ps) and hold at FF in func and shift (+4.1 ps against
+10 ps); each is in signoff/pending.

5. Figures
==========

The figures of r23 against r21 and release 1.0 follow (sign-off and
``make power``; totals rest on the macros' typical-only views and the
specification's adder, so they are estimates).

===================================  ===========  ===========  ===========
Figure                               1.0 (r18)    r21          r23
===================================  ===========  ===========  ===========
Setup at SS (ps)                     +33.3        -17.6        +1.8
Hold at FF (ps)                      +10.5        +12.0        +4.1
Port register skew, worst (ps)       53.1         44.7         34.1
Clock-pin slew at TT (ps)            59.7         48.1         37.5
Mean insertion at SS (ps)            424.1        358.9        343.3
Cells, full load (mW)                11.076       10.005       9.841
Cells, simple-only (mW)              12.974       11.878       11.692
Cells, idle (mW)                     1.298        1.049        0.936
Idle share                           11.7%        10.5%        9.5%
Sequencer simple-only share          9.8%         12.3%        7.6%
Block, full load (mW)                54.61        53.55        53.38
Static IR drop VDD / VSS             1.21/0.96%   not run      1.19/0.95%
SLVT share                           8.4%         8.5%         8.9%
Placed cells                         49,176       48,086       47,653
===================================  ===========  ===========  ===========

``make power-breakdown POWER_LAYOUT=final`` on the final database gives
the units, the clock tree by level, the hold buffers and the threshold
flavours (runs/r23_power_breakdown_final.txt). The tree draws 2.056 mW at
full load, 0.647 mW of it ungated: leaves 0.743, branches 0.419, delay
buffers 0.349, trunk 0.194, port register pads 0.149 and macro gates
0.108 mW. The 5,410 hold buffers draw 0.260 mW. Its flavour shares count
the fill cells, so the SLVT share of the cells is ``make targets``'s
8.9%.

Before the skew stage, ``make power`` read 9.823 mW of cells at full load
and a sequencer share of 6.8%. The 67 SLVT clock cells add leakage in
every workload, which takes the share to 7.6%.

6. Release verdict
==================

``signoff run signoff/polecat_ms.toml --release -j 5`` on the same build
folder, from 04:05 to 04:23 UTC, reads ``SIGNOFF PASS polecat_ms: 29
passed; not applicable: lock, frozen, antenna, rebuilt, levels``
(runs/r23_release_verdict.txt). The lock is not applicable in the build
clone, which has no lock folder beside it; ``signoff lock`` in the
project reads LOCK PASS. At a release the queue bank's write-gate mutant
survives, as the extra bench is not counted (``survivor 17 (all):
rtl/queue_ram.sv:50: u_queue.g_bank[4].u_ram.u_gate_write.enable stuck at
1``), and ``mutants`` passes.

7. Not run or not checked
=========================

- ``make signoff`` did not run in one piece on the release commit, as
  section 3 describes.
- The skew stage's threshold is the project's own measure of arrival
  against the mean over every register, not the sign-off's list of port
  registers.
