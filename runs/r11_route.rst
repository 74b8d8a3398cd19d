.. ============================================================================
.. r11_route.rst -- global and detailed route of the r10 placement
.. ============================================================================

=================================================
r11 Global and detailed route of the r10 placement
=================================================

The clock tree database of r10 (the west strip blockage, commit edb1751)
went through the committed global route stage on eight threads, then the
detailed route on fourteen threads, capped at eight passes (commit
8cd212f).

Global route
============

The stage took 31 minutes (1,878 s, 3.1 GB). Global route had no overflow,
at 26.00% of the resources and 562,084 um of wire. The routed estimate
before repair, after the first repair round (setup with ``scan_en`` held
low, then plain-buffer hold repair at a margin of 10 ps), and after the
second setup round read as follows (ps)::

    --- global route
    slow  setup   -106.3 ps  tns    -3813.7 ps   hold    -84.1 ps  tns     -904.8 ps
    fast  setup    268.5 ps  tns        0.0 ps   hold   -100.9 ps  tns    -3490.5 ps
    --- global route, first repair
    slow  setup    -21.9 ps  tns      -49.7 ps   hold     16.5 ps  tns        0.0 ps
    fast  setup    288.5 ps  tns        0.0 ps   hold      9.1 ps  tns        0.0 ps
    --- global route, repaired
    slow  setup      0.1 ps  tns        0.0 ps   hold     16.5 ps  tns        0.0 ps
    fast  setup    288.5 ps  tns        0.0 ps   hold      9.1 ps  tns        0.0 ps

r08's global route ended at setup 0.0 ps and hold -52.9 ps at FF on the
same scripts: the spread west strip left room for its hold buffers. The
repaired database has 46,008 cells (taps, endcaps and macros aside; r08
46,592) and a design area of 12,981 um2 with macros (51%). 22 slew misses
remain, all on clock pins of ``u_queue/rn_uop`` registers (up to 420.7 ps
against 320 ps); the routed ECO splits such leaves.

Detailed route
==============

The first attempt ran with the earlier cap of 40 passes. Its first pass
took 25 minutes on fourteen threads (r09: 44 minutes on ten) and left
23,357 markers (r09: 24,952)::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    Corner Spacing       0      0      0      0      0      4      0      0      0      0      0      0
    CutSpcTbl            0      0      0      0    187      0    366      0     98      0     20      0
    EOL                  0   1428      0    214      0     87      0     36      0      9      0      0
    Metal Spacing      113    509      0    972      0    754      0    492      0     25      0     10
    Min Area             0      0      0      0      0      1      0      0      0      0      0      0
    NS Metal             0      0      0      0      0      6      0      0      0      0      0      1
    Recheck              2   2302      0   1289      0    434      0    157      0     23      0      1
    Rect Only            0    516      0    291      0    742      0    446      0     20      0      0
    Short                0   1585     37    462     12    413     48    241     12    150      0      2
    eolKeepOut           0   7245      0    761      0    585      0    223      0     26      0      0

It was stopped at the start of its second pass, since r09 had kept about
900 ``Rect Only`` markers from its fourth pass on at 20 to 30 minutes a
pass, so that forty passes would not have ended in the session and a
stopped route writes no database. The route was started again with a cap
of eight passes and its markers written every second pass.

The second attempt, from the same global route, ran nine passes (the cap
of eight counts from pass 0) in 3 h 21 min and 26.7 GB, and wrote the
routed database with 592 markers. Each pass repeated the first attempt's
figures while both ran (23,357 markers after the first pass).

=====  ==========  =========
Pass   Minutes     Markers
=====  ==========  =========
1      26.0        23,357
2      41.1        5,431
3      33.6        4,687
4      25.1        1,259
5      16.0        892
6      15.5        754
7      14.5        697
8      14.8        641
9      14.2        592
=====  ==========  =========

The markers after the last pass are these; 568 of the 592 are ``Rect
Only``::

    Viol/Layer          M2     M3     M4     M5
    Metal Spacing        0      1     16      7
    Rect Only          160      6    243    159

The markers written after the third pass were read by net: 1,334 of its
1,406 ``Rect Only`` markers lay on clock nets, most of them on the trunks
that the tree stage puts on a rule of twice the width and spacing (for
example ``clknet_1_1__leaf_sequencer_gclk_regs`` with 58, the net from a
root toward the sequencer's clock gates). A wire of twice the width that
meets a via or pin of the plain width makes a shape that is no rectangle,
which M2 to M7 forbid, and the router did not clear them in its passes.
The routed ECO stage therefore gives the trunk rule the layers' own width
(the double spacing stays) and routes the 268 trunk nets again.
The total wire length is 471,780 um and the design has 0 overflow.

Routed timing
=============

The routed ECO stage (commit 3c41f05) extracted the routed database with
the kit's rules and read it at both corners (``scan_en`` held low for
setup)::

    --- routed
    slow  setup    -24.1 ps  tns      -87.4 ps   hold     13.6 ps  tns        0.0 ps
    fast  setup    290.6 ps  tns        0.0 ps   hold    -14.8 ps  tns     -425.1 ps

with 103 slew, capacitance and fanout misses, most of them slews of 330 to
410 ps on data nets of ``u_queue``, ``u_complex`` and ``u_merge`` and two
clock pins of ``u_queue/rn_uop``. Global route had read setup +0.1 ps and
hold +9.1 ps at FF on its estimates.

Routed ECO attempt
==================

The stage then split one slow clock leaf, gave each tie load its own tie
cell (555 tie cells), repaired 31 slew misses with 19 buffers and 2
resizes, setup at 10 endpoints (+1.7 ps on its estimates) and hold at 242
endpoints (207 buffers, +5.0 ps), legalized only the new and resized cells
(1,299 um of displacement in all), took the wires off 503 nets (the 268
trunks among them) and started the detailed router on the rest of the
routed database. The router's first pass then reported 835,228 markers at
30% of the die, against 23,357 for a whole first pass from global route:
it routed every net from its guides again while the routed wires stayed in
place. The run was stopped there, and no ECO database exists. The routed
database, finished with fill, is therefore the one that the sign-off run of
this record judges; the ECO stage needs a route of the touched nets alone
before it can serve.

Sign-off of the routed database
===============================

The routed database was finished with fill (``FINISH_ODB`` set to the
routed stage, 425,791 fill cells), streamed to GDS, copied to
``final_route.odb`` and ``final_route.gds``, and judged by the full run
``signoff run signoff/polecat_ms.toml -D layout=final_route -j 5`` (36
minutes)::

    SIGNOFF FAIL polecat_ms (not signed off): 22 passed; failed: rtl, routing, drc, slack, clocks, electrical, record; not applicable: frozen, antenna, rebuilt, levels, faults

Its failing items::

    rtl      pending/random: nothing fails under the pending row polecat_ms:rtl:random: remove the row
    routing  rules/Rect_Only/M2 160, M3 6, M4 243, M5 159; rules/Metal_Spacing/M3 1, M4 16, M5 7
    drc      rule/M4.AUX.3 62, M4.W.3 183, M5.AUX.3 23, M5.W.3 31, M6.W.3 10, M7.W.3 2 (59 of 294 windows)
    slack    setup/func/SS: -0.024133 ns, 10 of 10633 endpoints miss, by 0.08737 ns in all
             hold/func/FF and hold/shift/FF: -0.0086 ns, 99 endpoints miss, by 0.345 ns in all
    clocks   port_skew/func/SS/core_clk: 0.10032 ns (at most 0.0588), u_queue/rn_uop[19]
             port_skew TT 0.10186 ns, FF 0.1052 ns; slew/func/TT and slew/shift/TT: 361.18 ps (at most 60), 327 of 4796 pins
    electrical slew SS 85 pins, TT 14, FF 31 over 0.32 ns in each mode; worst u_queue/g_bank[1].u_ram/_188_/A2 0.4096 ns
    record   listed: 12 figures are not in runs/signoff.csv (--record writes them)

The ``rtl`` comparison proved every register and ran its random cycles
without a difference this time, so its pending row was removed. The
``record`` item failed because the run had no ``--record``; a second run
of the checks whose figures are recorded (placement, routing, power, slack,
constrained, exceptions) with ``--record`` wrote them. Passing figures:
power 54.2 mW at full load, IR drop 1.23% (8.6 mV) at the bumps, wire
length 471,780 um with 564,413 vias, coverage 99.47% of lines and 99.34% of
branches, mutants 96.7% and 100%, LVS pass with the macros as black boxes.

The project's own checks on the same database:

==============================  =====================================================
Check                           Result
==============================  =====================================================
Scan shift, routed netlist      20 of 20 pass, all 16 chains
Four-state simulation           23 of 23 pass
SLVT share                      8.9% (4,098 of 46,049 cells), pass
Utilization                     47.95% at the floorplan, pass
Floorplan drop, six bumps       VDD 2.36% pass, VSS 2.50% fail (at most 2.4%)
Idle cell power                 1.188 of 10.665 mW, 11.1%, pass (at most 15%)
Sequencer, simple-only          0.134 of 0.604 mW, 22.2%, fail (at most 10%)
Store macros per cycle          mean 1.95 in full load, pass (at most 4)
Clock report                    skew 143.3 ps SS and 140.5 ps FF; mean insertion
                                401.4 and 236.2 ps; 67 of 1,997 port registers
                                outside +-30 ps of the mean, fail
==============================  =====================================================

Sign-off power of the three workloads: 54.2 mW full load, 37.1 mW simple
only and 25.8 mW idle, each with the macros at the specification's adder.
