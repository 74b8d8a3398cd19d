.. ============================================================================
.. r31_release.rst -- release 1.1.3, the decode rows laid out again
.. ============================================================================

==================================================================
r31 Release 1.1.3: RET, CALL RSP and the string forms
==================================================================

Release 1.1.2 decoded RET as a load from [RSP] that left RSP unchanged,
CALL RSP as a jump to the stack pointer after its push, and MOVS and
STOS without rep as templates whose ALU ADD set the flags, worked at the
element size and ignored the direction flag. Commit f1fc43f mends the
three rows (interface datasheet, sections 4.2 and 4.3): RET is POP t and
JMPI t, CALL RSP copies RSP to t ahead of the push, and every string
form starts the flow of its rep form. Constraints and flow are those of
release 1.1.2, so the change reaches the layout through the netlist
alone: synthesis gave 41,340 cells, the complex decoder 1,235 where
release 1.1.2's gave 1,280.

1. Layout
=========

Run r31 is ``make gds`` from an empty build folder on a clean clone of
commit f1fc43f, started at 21:48 UTC on 2026-12-24, with 4 threads for
each OpenROAD stage and 14 for the routes. Commits 670f3ef and 18421b3
were pulled into the clone while the clock tree was repaired; they change
the bench cases, documents and the views' rule of ``make signoff``, and no
input of a layout stage. ``make signoff`` then ran on the same build
folder from 02:10 UTC, when the layout had finished, and found the layout
up to date.

=====================================  ==========  ============  ============
Stage                                  Time (s)    Setup SS      Hold FF
=====================================  ==========  ============  ============
Floorplan, scan swap and grid          61.4
Global placement and scan stitch       250.2
Placement                              87.3
Clock tree                             691.3
Tree repair                            1,247.8
Global route (0 overflow)              2,940.4     +37.0         +18.3
Detailed route (0 markers)             2,728.5     +61.2         +8.4
Skew stage (27 swaps)                  207.4       +71.0         +7.0
Routed ECO repair                      286.6
Routed ECO route (52,043 nets)         2,863.4     +83.0         +1.5
Trim stage                             906.7       +50.2         +13.9
Hold stage repair (5 buffers)          186.0       +50.2         +15.2
Hold stage route (52,048 nets)         3,005.0     +45.6         +14.6
Finish                                 127.7
=====================================  ==========  ============  ============

Slacks after a route are on that route's extraction, as the flow reports
them; the repair stages' figures are on the previous extraction. Global
route's repair reached +37.0 ps at SS, against +78.4 ps in run r30, on
the steering path into ``u_steer/current_q[5]``, and the detailed route
raised it to +61.2 ps.

The skew stage swapped 27 clock cells above the 20 port registers that
were more than 25 ps after the mean, which left hold at SS at -21.4 ps for
the routed ECO. The ECO split one clock leaf by slew at TT
(``clknet_2_0_0_u_sequencer/_1635_``, 83.6 ps, 9 sinks in 7 groups) with 6
copies of its buffer, gave tie nets 619 tie cells, inserted 68 buffers for
slews and 1,044 hold buffers, and its route wired 52,043 of 52,043 signal
nets with 0 markers.

The trim stage found 10 port registers more than 25 ps before the mean at
SS and swapped no clock cell for them, so they stayed at -30.5 to +22.0 ps
of the mean. It swapped 19,581 cells one flavour slower for power (R
32,179, L 12,506 and SL 6,051 before; R 46,672, L 3,102 and SL 962 after)
with setup at +50.2 ps at SS, and one cell for hold. The hold stage
repaired 5 endpoints with 5 buffers, and its route wired 52,048 of 52,048
signal nets with 0 markers: setup +45.6 ps at SS and hold +14.6 ps at FF.
The layout took 15,734 s (4 h 22 min), of which the three routes of
every net took 8,597 s.

2. Sign-off
===========

``make signoff`` on the build folder (``build/signoff/status``):

.. code-block:: text

   layout       passed       0 s
   four-state   passed       1 s
   power        FAILED     814 s
   signoff      passed    1208 s
   views        passed    1344 s
   targets      passed     152 s
   clock-report FAILED      93 s
   views-check  passed    1212 s
   scan-shift   passed      26 s

The sign-off step (``signoff run signoff/polecat_ms.toml -j 5 --record``)
reads **SIGNOFF PASS** (29 passed; frozen, antenna, rebuilt, levels and
record not applicable; the lock compared 3 of 3 items, 0 of 10 locked
files changed). Its figures:

=============================  ============================================
Check                          Run r31
=============================  ============================================
Setup, func, SS / TT / FF      +45.6 / +215.5 / +292.8 ps
Hold, func and shift,          +47.1 / +31.8 / +16.0 ps
SS / TT / FF
Setup, shift, SS               +6,166.0 ps
Port register skew, core_clk   30.5 / 21.1 / 24.0 ps (limit 58.8 ps)
SS / TT / FF
Register clock-pin slew, TT    37.9 ps at most, 0 of 4,758 pins over 60 ps
Worst slew                     279 ps at SS (``u_sequencer/_1866_/A``; 320 ps)
IR drop, VDD / VSS             1.18% / 0.94% at full load
Full-load power                53.07 mW
Coverage, lines / branches     99.48% / 99.36%
Mutants                        30 of 30 caught (100%), control 20 of 20
Synthesis cells, die area      41,326; 27,083 um2
=============================  ============================================

The worst setup path runs from ``u_input/head_q`` to
``u_steer/disp_bytes_q[0][2]``, and the worst hold path at FF from
``scan_in[9]`` to ``u_sequencer/parent_high_q[12]``.

``make power`` passes 34 of its 35 rules: cells 10.100 mW at full load,
11.738 mW simple-only and 0.926 mW idle (9.2%); the sequencer 8.7%
simple-only against full load (7.0% with its clock tree); the block
53.066 mW at full load; IR drop at 1.25 times full load 1.473% on VDD and
1.177% on VSS. It fails the release 1.1 target of full-load cell power
(9.97 mW). By unit against run r30, in mW at full load:

==========================  ========  ========
Unit                        r30       r31
==========================  ========  ========
u_input                     0.731     0.802
u_steer                     1.270     1.326
g_simple[*]                 0.275     0.296
u_complex                   0.117     0.132
u_sequencer                 0.536     0.511
u_store                     0.183     0.167
u_merge                     0.993     0.973
u_queue                     2.935     2.933
top-level clock buffers     1.662     1.732
top-level cells             1.041     1.059
Cells in all                9.914     10.100
of which clock tree         2.132     2.212
==========================  ========  ========

The full-load case was regenerated with the decode rows (the shapes that
held a four-micro-op string template now hold a three-micro-op template,
and the string forms run flows), so the two columns rest on different
activity, and the share of the rise that the layout gave was not
separated from the workload's. The regenerated case enables 1.82 store
macros a cycle against 2.04, which lowers the block's total.

``make targets`` passes its 17 rules, among them every release 1.1 target
that it judges: setup +45.6 ps at SS (func), +6,166.0 ps (shift); hold
+16.0 ps at FF in both modes; clock-pin slew 37.9 ps at TT; port-register
skew 30.5 ps; SLVT 962 of 50,741 cells (1.9%); starting utilization
47.72%. ``make clock-report`` fails: its SS mean insertion is 346.6 ps
(skew 90.9 ps) and FF 204.4 ps (52.1 ps), and one port register,
``u_input/g_entry[1].length_q[9]``, lies 30.5 ps before the mean at SS,
outside the project's window of 30 ps; the next, ``length_q[4]`` of the
same entry, lies at -29.0 ps. The views took 1,344 s, three corners at a time, and their read-back passed 19 of 19 checks with 0.00 ps on the unsafe side at SS, TT and FF; scan shift on the routed netlist passed 20 of 20.

``signoff run signoff/polecat_ms.toml --release -j 5`` on the same build
folder, from 02:33 to 02:54 UTC, reads **SIGNOFF PASS** (30 passed, the record
among them; mutants 29 of 30; runs/r31_release_verdict.txt). The build clone
had the locked files beside it, so the lock check compared them in both
runs. No power breakdown by unit and tree level was run on r31's
database.
