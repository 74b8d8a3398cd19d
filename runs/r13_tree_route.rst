.. ============================================================================
.. r13_tree_route.rst -- tree, global route and route from the frozen placement
.. ============================================================================

=====================================================
r13 Tree, global route and route from frozen placement
=====================================================

Run r13 rebuilt the layout from the frozen placement of r11
(``6_place.odb``) with the stage scripts of commit dd6073f: the tree stage
(``flow/cts.tcl`` and ``flow/cts_repair.tcl``), global route with repair
(``flow/global_route.tcl``) and the detailed route (``flow/route.tcl``,
fourteen threads). The aim was to build in the tree stage what the r12 ECO
had repaired after the fact, and to repair at global route with margins
measured in r11.

1. Tree stage
=============

The tree builder now gets bounded leaves, balanced levels and the trunk
rule at the layers' own width::

    clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -buf_list BUFx12f_ASAP7_75t_L \
        -sink_clustering_enable -sink_clustering_size 12 -sink_clustering_max_diameter 20 \
        -balance_levels -repair_clock_nets -apply_ndr none
    create_ndr -name clock_trunk -spacing *2

The delay chains that the builder put ahead of clock gates are moved below
them in the tree stage itself (``move_gate_chains`` in
``flow/common.tcl``, 75 ps of enable margin at placement estimates)::

    3 of a chain of 3 moved below u_gate_merge/gate: 53.2 ps of delay, enable slack 349.2 ps
    7 of a chain of 7 moved below u_sequencer/leaf_gate_0: 124.5 ps of delay, enable slack 239.8 ps
    9 of a chain of 12 moved below u_sequencer/u_patch/leaf_gate_8: 153.9 ps of delay, enable slack 230.4 ps
    1 of a chain of 1 moved below u_steer/leaf_gate_2: 22.7 ps of delay, enable slack 327.9 ps
    Clock trunks on the double rule: 288

The table compares the tree stage of r11 (the same placement) with r13,
on placement estimates.

.. list-table:: Tree stage, r11 and r13
   :header-rows: 1

   * - Figure
     - r11
     - r13
   * - Leaf clusters
     - by buffer load, up to 31 sinks over 100 um
     - at most 12 sinks within 20 um
   * - Trunk rule
     - twice the width and spacing
     - layer width, twice the spacing
   * - Chains moved below gates
     - none (three moved by the r12 ECO)
     - 4
   * - Hold TNS after the tree, SS / FF (ps)
     - -70,632 / -47,505
     - -10,214 / -20,109
   * - Setup skew, core_clk, SS / FF (ps)
     - 149.4 / 112.1
     - 149.7 / 112.5
   * - Mean register insertion, SS / FF (ps)
     - 404.2 / 227.7
     - 404.3 / 232.1
   * - Port registers from the mean after balancing, SS (ps)
     - -20.3 to +39.8, 66 outside 30 ps (at global route)
     - -19.2 to +27.1, none outside (at global route)
   * - Hold buffers of the tree stage's repair (margin 10 ps)
     - 2,794
     - 3,267

The leaves, trunks and chains are now built where they belong, and the
port registers stay inside the project's 30 ps window at SS. The skew
across the block is unchanged: it comes from the region gates, whose
clocks arrive between 150.7 ps (``u_gate_decode``) and 386.0 ps
(``u_gate_control``) at SS, and from the macros' gates, not from the
leaves. The hold repair of the tree stage therefore added about as many
buffers as in r11.

2. Global route and repair
==========================

The repair at global route took margins from the gap that r11 measured
between its global-route estimates and its extracted wires (setup +0.1 ps
against -24.1 ps, hold at FF +9.1 ps against -14.8 ps): setup 25 ps, hold
30 ps, slew 15%::

    --- global route
    slow  setup   -145.9 ps  tns    -6481.0 ps   hold    -81.4 ps  tns     -426.2 ps
    fast  setup    262.6 ps  tns        0.0 ps   hold   -110.5 ps  tns    -2360.3 ps
    --- global route, repaired
    slow  setup     20.0 ps  tns        0.0 ps   hold     43.0 ps  tns        0.0 ps
    fast  setup    285.4 ps  tns        0.0 ps   hold    -27.4 ps  tns      -43.5 ps
    Slew, capacitance and fanout violations: 10

Overflow stayed at zero (26.30% of the resources used, r11 26.00%).

The hold margin was costly. 3,547 endpoints were under 30 ps at FF, and
the repair, which reroutes the changed nets globally after every buffer,
ran for about an hour on one thread (the whole stage 105 minutes, r11 31). It raised the hold buffers in the
database from 3,257 (r11 routed) to 7,668, the cell area from 12,981 to
13,372 um2 with macros, and still left -27.4 ps at FF (RSZ-0064, not every hold check repaired
within the margin; which limit stopped it was not read). A second global route with a
hold margin of 15 ps was started from the same tree for comparison, and
was stopped still in its setup repair after 66 minutes beside the
detailed route, so it gave no figure.

3. Detailed route
=================

The first pass left 20,336 markers in 47.5 minutes (r11: 23,357 in 26
minutes, with the route alone on the machine; r13's pass shared it with a
sign-off run for its first 25 minutes)::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0    169      0    246      0     82      0     22      0
    EOL                  0   1435      0    208      0     91      0     15      0     11      0      0
    Metal Spacing      105    509      0    981      0    335      0    179      0     29      0     12
    Recheck              2   2442      0   1404      0    428      0    145      0     28      0      2
    Short                0   1563     31    423     16    379     29    172     13    171      1      6
    eolKeepOut           0   7260      0    729      0    523      0    111      0     24      0      0

The table compares the first pass with r11's.

.. list-table:: First detailed-route pass, r11 and r13
   :header-rows: 1

   * - Markers
     - r11
     - r13
   * - All
     - 23,357
     - 20,336
   * - Rect Only
     - 2,015
     - 0
   * - M2 end-of-line keep-out
     - 7,245
     - 7,260
   * - M2 shorts
     - 1,585
     - 1,563
   * - Wire length (um)
     - 472,704
     - 481,836
   * - Vias
     - 569,660
     - 597,886

The trunk rule at the layers' own width removed every Rect Only marker.
The M2 end-of-line keep-outs and shorts did not move, although the hold
buffers more than doubled, so they do not come from the hold buffers.
The second pass took 52.7 minutes and left 3,834 markers (r11: 5,431
after its second pass), 2,523 of them on M2 (end-of-line keep-out 1,746,
end-of-line 408, shorts 229) and 830 on M3::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0     47      0     25      0     17      0      1      0
    EOL                  0    408      0     51      0     37      0      1      0      3      0      0
    Metal Spacing       55     79      0    424      0     62      0      6      0      6      0      2
    Short                0    229      5    132      1     37      0      0      0      4      0      0
    eolKeepOut           0   1746      0    187      0    155      0      3      0      9      0      0

The marker picture, ``runs/route_markers_second_pass.png``, now shows
run r14's second pass (runs/r14_rebuild.rst), whose markers lie where
r13's did. Drawn from r13's report, it showed these markers by layer (M2
red, M3 yellow, M4 blue, M1 white) over the cells of the global-route
database, with ``make pictures``; the router writes no report of its
first pass. They crowd the band just above the store macros, where the
sequencer, merge and complex decoder meet the macros' pins, and the two
channels between the store macros, as in r11's report after its third
pass. Thinner vertical lines of markers run through the steering and
queue regions at a few fixed x positions; whether they follow supply
straps was not checked.

4. Not done
===========

The routed ECO, fill, GDS and sign-off of r13 did not run in this
session, so no r13 figure is extracted or judged.
