.. ============================================================================
.. r21_candidate.rst -- first full build of the release 1.1 changes
.. ============================================================================

==================================================================
r21 First full build of the release 1.1 changes
==================================================================

Run r21 built the layout by ``make signoff`` from an empty build folder
on a clean clone of commit b3e5678: the narrowed RTL, the spare cells,
the queue bank probe and c1's clock tree of run r20, with the power
recovery of the repair stage followed by a second design repair. While it
ran, the clone was moved on to commit 336da07, which changes no file that
the layout reads and adds the release 1.1 targets to ``make power`` and
``make targets``, which ran at its end. The machine ran the tree variants
of r20, the rebuild of r19 and other jobs beside it, so its stage times
are longer than on a quiet machine. The hand-off views of this build are
release 1.0's single models, since the late models were merged after it
started.

The units picture of the final database without the ECO
(``flow/unit_picture.tcl``) is runs/r21_units.png.

1. Stages
=========

Each stage's time is listed below, from ``build/pnr/logs/*.time``.

==============  ==========  ===================================================
Stage           Time (s)    Result
==============  ==========  ===================================================
Floorplan       7.4
Scan swap       6.7
Power grid      60.8
Global place    308.5
Scan stitch     1.0
Place           78.5        480 spare cells in 40 groups
Tree            637.8       61 gates resized, 34 chain buffers in BUFx2
Tree repair     921.7       4,071 cells resized by power recovery, 2,795 hold
                            buffers; setup -1.0 ps SS, hold +9.1 ps FF
Global route    1,688.4     setup +23.8 ps SS, hold +29.2 / +16.3 ps SS / FF,
                            2,885 hold buffers
Detailed route  2,718.5     0 router markers
ECO             139.3       5 buffers in 4 nets, 12 cells swapped, 61 nets
                            to route again
ECO route       1,631.2     wrote a database with 66 of 49,451 nets wired
Finish          75.3
==============  ==========  ===================================================

The tree stage read a mean insertion of 382.3 ps at SS and 219.0 ps at FF
(release 1.0 rebuilt, r19: 444.5 and 256.9 ps), and the port registers
after global route lay from -23.7 to +20.4 ps at SS and from -16.3 to
+20.3 ps at FF from the mean.

2. Setup after the detailed route
=================================

The routed database read setup -17.6 ps at SS (TNS -68.0 ps), where
release 1.0 gained from +25.3 ps at global route to +38.7 ps routed (r19).
Hold read +34.7 ps at SS and +10.7 ps at FF, and no register clock pin
was over 60 ps at TT. The worst path, from OpenSTA on the routed database
and its extracted parasitics at SS, is::

    Startpoint: u_sequencer/flow_busy_q$_SDFF_PP0_
    Endpoint: u_merge/m1_uop_q[269]$_DFFE_PP_
      410.3 ^ u_sequencer/flow_busy_q$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
      801.5 ^ place4516/Y (BUFx2_ASAP7_75t_L)          slew 144.8
     1414.7 ^ u_merge/_6453_/Y (OR4x1_ASAP7_75t_L)      slew 255.8
     1499.5 ^ u_merge/m1_uop_q[269]$_DFFE_PP_/CLK
      -17.6   slack (VIOLATED)

The launching register is on the ungated register tree, behind a chain
of 12 BUFx12f that stayed in the tree buffer because its buffers stand
more than 3 um apart, and is clocked at 410.3 ps. The capturing register
is behind the merge gate and its leaf gate, now ICGx2 cells, and is
clocked at 323.5 ps. The path thus starts with 87 ps of clock skew against
it. It also carries a BUFx2 placement buffer and an OR4x1 at 145 and
256 ps of slew; both cells are the same in the placed database, so the
power recovery did not make them. The routed ECO repaired the path
("Inserted 5 buffers in 4 nets", 12 cells swapped in threshold) and
routed 61 nets again, but its route lost the rest of the block's wiring
(section 3).

The 1.1 targets ask that the setup margin come from the tree and repair
stages. For the next build the ungated register tree must be clocked
nearer the gated trees, whose gates became faster while the ungated
tree's balancing chain kept its BUFx12f, and the repair stage must
reach the routed margin before the detailed route.

3. The routed ECO's route
=========================

The ECO stage keeps the wires of the nets that it does not touch and
clears their guides, so that the detailed router routes only the nets
without wires (the method of run r12). With the OpenROAD of this machine
the detailed router instead left every net without guides unwired: the
ECO's database ``10_1_eco.odb`` has 49,332 of 49,451 signal nets wired,
and the routed ``10_eco.odb`` and the final database have 66. The stage's
own report on its extraction read "hold -58.9 ps" at FF and did not stop
the flow, and ``make signoff`` went on and ran the sign-off on that
database::

    FAIL  routing      fail opens: 49332 of 49451 signal nets open
    FAIL  lvs          fail opens: 49332 of 49453 nets open
    FAIL  parasitics   fail SS: 49332 of 49398 loaded nets have no or partial parasitics
    SIGNOFF FAIL polecat_ms (not signed off): 23 passed; failed: routing, ir, lvs, parasitics, slack

Releases 1.0 (r17, r18) never needed the ECO and copied the routed
database, so the route of an ECO had last run in r15e. The figures below
come from the routed database without the ECO, finished with
``FINISH_STAGE=9_route``, whose setup at SS is the -17.6 ps above.

4. Sign-off and project steps
=============================

The sign-off and the project's steps ran again on the routed database
without the ECO, finished with ``FINISH_STAGE=9_route`` (23:38 to
23:58 UTC), in the groups of ``make signoff``. The results are listed
below.

==============  ========  =====================================================
Step            Result    What failed or was measured
==============  ========  =====================================================
Sign-off        FAIL      25 passed; failed: ``slack``, ``ir``, ``drc``
Views           pass      late models of SS, TT and FF with the derates
Views check     FAIL      13 of 16: early arcs up to 236.9 ps late at SS
                          (``rn_uop_valid``), the open item ``views-check``
Scan shift      pass      all 16 chains of the views' netlist
Power           FAIL      sequencer simple-only 12.3%, IR not run (below)
Targets         FAIL      setup target of 1.1 (below)
Clock report    pass      every port register within +-30 ps of the mean
Four-state      pass
==============  ========  =====================================================

The sign-off's failures, in its own words::

    fail setup/func/SS: -0.017565 ns (at least 0), u_sequencer/flow_busy_q$_SDFF_PP0_/QN
         to u_merge/m1_uop_q[269]$_DFFE_PP_/D; 13 of 10580 endpoints miss, by 0.06804 ns in all
    fail rule/V7.AUX.1: 14 of 'V7 must be inside M7 and M8' at (186.40, 23.16) in polecat_ms, ...
    ir item drop/VSS unparsed: "power.sources: ['M9', 204.16, 58.16] lies on no wire of VSS"

The floorplan sizes the core from the cell area at the starting
utilization of 48%. The narrowed RTL synthesized to 40,553 cells against
41,845, so the die came out at 205.74 x 130.41 um (26,831 um2) in place of
release 1.0's 206.82 x 130.95 um. The committed bump places
(``make bumps``) were written for the old die, so the ``ir`` check found a
VSS source off the grid, and the 14 V7 faults lie on the grid's east
side near the moved straps (not examined further). Release 1.1 is to keep
release 1.0's outline, which the floorplan does not do as it stands, and
at a fixed outline the smaller netlist gives a lower starting
utilization than the specification's 48%.

The other figures of the sign-off: hold +12.0 ps at FF (func and shift),
register clock-pin slew 48.1 ps at TT, port skew 44.7 ps (worst corner),
53.551 mW at full load (macros at the specification's adder, an
estimate), cell area 5,898.8 um2, 48,086 cells in the final database,
SLVT 8.5%. The clock report on the sign-off's SPEF gives a mean insertion
of 358.9 ps at SS (328.0 to 421.2, skew 93.1 ps) and 208.5 ps at FF
(skew 57.1 ps), and port registers from -18.4 to +23.7 ps at SS and
-13.6 to +21.3 ps at FF from the mean (release 1.0, r18: 424.1 ps, skew
95.9 ps at SS).

Power by unit from ``make power`` is listed below, in mW at TT (cells,
with the clock cells under each unit counted in it).

========================  ==========  ===========  =======
Unit                      Full load   Simple-only  Idle
========================  ==========  ===========  =======
u_input                   0.773       1.690        0.022
u_steer                   1.323       3.105        0.066
g_simple[*]               0.285       0.953        0.002
u_complex                 0.118       0.002        0.002
u_sequencer               0.576       0.071        0.071
u_store                   0.173       0.014        0.014
u_merge                   1.009       1.040        0.011
u_queue                   2.934       1.430        0.060
u_control                 0.075       0.075        0.072
u_bist                    0.079       0.063        0.063
Root clock gates          0.011       0.009        0.002
Top-level clock buffers   1.787       2.162        0.663
Top-level cells           0.863       1.266        0.002
Cells                     10.005      11.878       1.049
========================  ==========  ===========  =======

The sequencer draws 0.071 mW in both simple-only and idle, against
0.055 mW in release 1.0, which takes its simple-only share to 12.3% of
its full-load 0.576 mW, over the specification's 10%. The sign-off's
instance table of the simple-only run puts 0.048 mW of it in the tree
builder's balancing chain above the patch table's gates
(``u_sequencer/u_patch/delaybuf_74_core_clk`` to ``_83``), which runs on
the ungated clock: seven of its ten buffers stayed BUFx12f because they
stand more than 3 um from their loads, at 5 to 7 uW each. The gates take
0.006 mW and leakage 0.006 mW. Moving that chain below the gates, or
shortening it, is the fix to try.

5. Release 1.1 targets
======================

The release 1.1 targets, as ``make power`` and ``make targets`` judged
them on this database, are listed below.

==============================================  ================  ===========  ===========
Figure                                          1.1 target        1.0 (r18)    r21
==============================================  ================  ===========  ===========
Full-load cell power at TT                      at most 9.97 mW   11.076 mW    10.005 mW
Register clock-pin slew at TT                   at most 54 ps     59.7 ps      48.1 ps
Port-register skew, worst corner                at most 52.9 ps   53.1 ps      44.7 ps
Sequencer simple-only against full load         at most 9%        9.8%         12.3%
Idle cell power against full load               at most 15%       11.7%        10.5%
Setup at SS, ``func``                           at least +25 ps   +33.3 ps     -17.6 ps
Hold at FF, ``func`` and ``shift``              at least +10 ps   +10.5 ps     +12.0 ps
==============================================  ================  ===========  ===========

Three targets are missed: full-load power by 0.035 mW, the sequencer's
share (which also breaks the specification's 10%), and setup. The
routed ECO, which would have repaired setup, lost the wiring (section 3).
