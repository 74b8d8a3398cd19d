.. ============================================================================
.. r14_rebuild.rst -- rebuild from an empty build folder, and store clocks
.. ============================================================================

===================================================
r14 Rebuild from an empty build folder
===================================================

The machine that held the earlier databases was replaced, so run r14
rebuilt every stage with ``make`` from an empty ``build/`` folder, at the
stage scripts of commit 9656a6c (the tree stage of r13 and a global-route
hold margin of 20 ps). Each stage ran alone on the machine but for the
studies named below; thread counts are those of the scripts (eight, the
synthesis four, the detailed route fourteen).

1. Stage times
==============

.. list-table:: Stage times of r14 (wall clock)
   :header-rows: 1

   * - Stage
     - Time
     - Peak memory
   * - Synthesis and its report
     - 3 min 36 s
     - 0.5 GB
   * - Floorplan, scan swap, power grid
     - 1 min 56 s
     - 1.4 GB
   * - Global placement
     - 7 min 12 s
     - 1.2 GB
   * - Scan stitch, port buffers, repair, detailed placement
     - 2 min 9 s
     - 1.7 GB
   * - Tree (``flow/cts.tcl``)
     - 4 min 53 s
     - 1.6 GB
   * - Tree repair (``flow/cts_repair.tcl``)
     - 14 min 6 s
     - 2.5 GB
   * - Global route and repair
     - 58 min 1 s
     - 3.1 GB
   * - Detailed route
     - 3 h 37 min 44 s (section 5)
     - 27.2 GB

The stages up to global route took 1 h 32 min. Synthesis, placement and
the tree stage gave the same figures as r13 to the last digit (placement
WNS -113.8 ps on ideal clocks; after the tree setup -91.2 ps and hold
-89.0 ps SS, -61.6 ps FF; four chains moved below gates; port registers
-24.7 to +19.1 ps from the mean at SS, none outside 30 ps), so the rebuild
repeats at these thread counts.

2. Global route with a hold margin of 20 ps
===========================================

::

    --- global route
    slow  setup   -145.9 ps  tns    -6481.0 ps   hold    -81.4 ps  tns     -426.2 ps
    fast  setup    262.6 ps  tns        0.0 ps   hold   -110.5 ps  tns    -2360.3 ps
    --- global route, first repair
    slow  setup     -6.3 ps  tns       -6.3 ps   hold     28.8 ps  tns        0.0 ps
    fast  setup    285.4 ps  tns        0.0 ps   hold     17.3 ps  tns        0.0 ps
    --- global route, repaired
    slow  setup     20.0 ps  tns        0.0 ps   hold     28.8 ps  tns        0.0 ps
    fast  setup    285.4 ps  tns        0.0 ps   hold     17.3 ps  tns        0.0 ps

The setup repair (margin 25 ps) took the worst path from -145.9 ps to
-4.3 ps against the margin with 120 buffers and 572 resizes; the hold
repair found 2,341 endpoints under the margin at FF and inserted 2,765
buffers, 6,032 hold buffers with the tree repair's 3,267 (r13 at 30 ps:
7,668, and -27.4 ps left). Hold at FF ends
2.7 ps short of the margin, positive. The stage took 58 minutes against
r13's 105. Overflow is zero at 26.30% of the resources, 568,980 um of
global wire; the design area is 13,215 um2 with macros (r13 13,372).

3. Store macro clocks
=====================

The worst path at global route before repair runs from one store macro's
read data through the sequencer's next-address logic to another store
macro's address (``u_store/g_macro[7].u_ram/u_macro/addr_in[3]``). The
tree stage hangs each macro's clock gate on a register leaf of its domain
within -40 to +20 ps of the register mean, with the leaves' arrivals read
once before any gate moves. Read on the tree database of r14 (placement
estimates, M5 clock wires), the eight store gates hang on three nets and
their clocks spread over 64.6 ps::

    gate of store macro    leaf net                      gate clock (ps)
    0, 1                   clknet_2_1_0_core_clk_regs    417.9, 417.4
    4, 5                   clknet_2_1_0_core_clk_regs    411.5, 411.0
    6                      clknet_2_0_0_core_clk_regs    388.7
    2, 3, 7                clknet_0_core_clk_regs        356.1, 355.6, 353.3
    register mean                                        408.7

so that macros 2, 3 and 7 are clocked 53 to 55 ps before the mean,
outside the window, and the macros' own clock pins spread from 413.6 to
482.5 ps. In the next-address loop each store macro launches to every
other one, so this spread is paid on the loop in full.

The tree stage now gives the store gates a window of -10 to +10 ps, reads
the arrivals again after every move, and measures each move after it is
made: while the gate's own clock lies outside its window, the next
candidate is tried, up to four, and the gate stays on the one that came
nearest (``flow/cts.tcl``). A first version that only narrowed the window
and read the arrivals again put four store gates on one leaf, which that
load alone made 25 to 28 ps late. Rebuilt from the same placement with
the final version, the tree stage reads (placement estimates, M5 clock
wires; r14 as built beside it)::

    figure                                   r14 (as routed)     new tree stage
    store gate clocks from the mean (ps)     -55.4 to +9.2       +17.1 to +34.5
    store macro clock pins (ps)              413.6 to 482.5      492.8 to 513.6
    spread of the store macro clocks (ps)    68.9                20.8
    setup after the tree, SS (ps)            -91.2, TNS -2,738.7 -82.5, TNS -1,646.8
    hold after the tree, FF (ps)             -61.6, TNS -20,109  -61.6, TNS -19,400
    hold after the tree, SS (ps)             -89.0, TNS -10,214  -89.3, TNS -10,779
    port registers from the mean, SS (ps)    -24.7 to +19.1      -24.5 to +11.4

No store gate found a leaf that left its own clock within 10 ps of the
mean: every candidate near a store gate reads at least 13 ps late once
the gate loads it, and the port-register balance that follows moves the
leaves by a few more picoseconds. The store clocks now agree within
20.8 ps, but lie 83 to 104 ps after the register mean, about 45 ps later
on average than in r14; that costs hold delay at the store macros'
inputs and setup on paths from their read data, and gains setup into
their addresses. Only the tree stage was run with this change (its
repair, global route and route were not), so whether the next-address
loop and the hold repair gain at global route is not yet known; the
change is in the committed tree stage for the next rebuild, and r14's
database below was built without it.

4. Port budget reference
========================

The constraints take the port budgets from the register whose clock
arrives nearest the mean (``at_mean_arrival``), chosen when the
constraints are read, and that choice cannot change later in the session.
Every stage from the tree repair on read the constraints straight after
the database, before any wire parasitics, so it chose on timing without
wires. Read from the r14 tree database (one thread, FF hold with
``scan_en`` free)::

    constraints read                          register chosen for core_clk          hold TNS at FF
    before parasitics (r14's stages)          u_queue/rn_uop[197]                   -70.9 ns
    after placement estimates, M5 clocks      u_input/g_entry[1].bytes_q[143]       -58.5 ns

The difference, about 12 ns over the 1,597 decode-group input endpoints
(dg_bytes, dg_length, dg_prefix, dg_inst_valid and dg_valid, about
-38 ps each on the first reading), is hold that the tree repair of r14
and r13 saw and sign-off, which chooses on extracted wires, would not:
the tree repair inserted 3,267 hold buffers from a TNS of -86.3 ns
(margin 10 ps). The routed ECO read its constraints before its SPEF in the
same way. Each stage now estimates the wires before it reads the
constraints (``estimate_for_constraints`` in ``flow/common.tcl``), and
the ECO reads its SPEF first (``flow/eco_common.tcl``); read back on the
tree database, the stage reading now chooses
``u_input/g_entry[1].bytes_q[143]`` and gives -58.5 ns. The stages have
not been run with it yet.

5. Detailed route
=================

The detailed route (``flow/route.tcl``, fourteen threads, up to sixteen
passes) started at 11:12 from the global-route database above and ended
at 14:49 with 4 markers, 3 h 37 min 44 s in all (27.2 GB). Its passes
(wall clock; both ran beside the one-thread and eight-thread
studies of sections 3 and 4 for part of their time)::

    pass   minutes   CPU hours   markers after it
    1      45.3       7.8        20,302
    2      65.9      11.3         3,621
    3      49.2       7.7         2,984
    4      29.0       4.4           102
    5       6.6       0.6            10
    6-16   about 16 in all            4

The first pass repeats r13's (20,336): end-of-line keep-outs on M2 7,383
(r13 7,260), M2 shorts 1,598 (1,563). The hold buffers, fewer here by
about 1,600, did not move them. After the second pass::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0     47      0     15      0     22      0      1      0
    EOL                  0    372      0     60      0     25      0      1      0      1      0      0
    Metal Spacing       53     80      0    443      0     53      0      4      0      5      0      2
    Recheck              2     70      0     58      0      8      0      0      0      0      0      0
    Short                0    223      5    102      0     29      0      1      0      3      0      0
    eolKeepOut           0   1608      0    202      0    120      0      3      0      3      0      0

``runs/route_markers_second_pass.png`` (``make pictures``) draws them
over the cells of the global-route database: as in r13, they crowd the
band just above the three columns of store macros, where the sequencer,
merge and complex decoder meet the macros, the channels between those
columns, and a few vertical lines of M3 markers in the steering and
queue regions. Global route reads no overflow anywhere (26.30% of the
resources), so the crowding is local, in pin access and short M2 and M3
segments, below what the global router's tiles resolve.

The router ran on 10 to 11 threads of the 14 on average in its first
four passes (CPU time over wall time), and its second pass took longer
than its first.

The third pass removed only 18% of the markers (2,984 left: M2
end-of-line keep-out 1,284, M2 shorts 206, M3 spacing 366); the fourth,
at the router's next step in cost, left 102 (M2 end-of-line keep-out 48,
end-of-line 10, shorts 4; M3 21; M4 15; one V2 short). No Rect Only
marker remained at any pass.

6. Where the markers lie
========================

The markers after the second pass were counted in bins of 10 um against
the cells of the global-route database (signal pins of standard cells,
cell area and hold buffers per bin; a one-thread OpenROAD script over
the database and the router's report)::

    signal pins per um2   bins   markers   markers per bin   cell area share
    0 to 4                 61       77          1.3              0.06
    4 to 6                 32      194          6.1              0.23
    6 to 8                 25      104          4.2              0.31
    8 to 10                22      348         15.8              0.31
    10 to 12               21      559         26.6              0.38
    12 to 14               38    1,116         29.4              0.44
    14 to 16               25    1,213         48.5              0.42

The markers follow the pin density: the 63 bins with 12 pins per um2 or
more hold 2,329 of the 3,611 markers in bins. The hold buffers do not
(correlation -0.17 per bin). The densest bins lie in the band of 20 um
above the store macros (x 40 to 150 um, y 80 to 110 um), where the
worst bin (x 110 to 120 um, y 80 to 90 um, at the top of the pin
channel between store macros 6 and 7) holds 211 markers. The global
placer's target density of 0.50 bounds the cell area of a bin, not its
pins, and bins of small multi-input cells reach 14 to 16 pins per um2
at 40 to 47% of their area.

A first placement change, judged at placement: partial blockages that
keep the placer to 30% in that band and in the two pin channels between
the store macro columns (``flow/global_place.tcl``). From the same
floorplan, the placement reads::

    figure                                  r14         band blockages
    WNS, ideal clocks, SS (ps)              -113.8      -77.8
    TNS (ps)                                -55,106     -35,828
    next-address loop (ps)                  +53.0       +106.4
    design area (um2)                       12,420      12,484
    pins per um2 in the band, mean / max    11.1 / 15.8 4.7 / 9.8
    bins with 12 or more pins per um2       45          44
    bins with 10 or more pins per um2       76          63

The band empties, and timing at placement improves, but the dense
bins move rather than thin out: 44 bins still reach 12 pins per um2.
Weighted by the markers per bin of r14, the placement would expect
about 3,440 markers after the second pass against 3,611, although the
band's bins carried more markers than others of the same pin density
(the worst, at 13.9 pins per um2, held 211 against 29 on average), so
this weighting may undercount the gain. The blockages are in the
committed placement stage, for the next rebuild to judge at the route's
first passes; the early sign-off checks and the floorplan check pass on
its global placement.

A second change, judged at placement and not kept: a target density of
0.40 in place of 0.50 with the same blockages. It thinned the densest
bins (2 bins at 14 pins per um2 or more against 19, 35 at 12 or more
against 44, highest 14.2) but wrecked placement timing: WNS -600.0 ps
and TNS -158.6 ns on ideal clocks, merge -181.9 ps.

The passes after the fifth, the router's repeated passes over its
stubborn tiles, did not remove the last 4 markers. All four are M4 metal
spacing at y = 44.16 um, where each lower store macro (0 to 3) meets the
upper one stacked on it, at the pin of the lower macro nearest that edge
(``bist_store_rdata[256]``, ``[320]``, ``[384]`` and ``[448]``, beside
macros 0, 1, 2 and 3): the wire to the topmost pin of a macro edge comes
too close to the abutting macro above. The cause is the floorplan's
stacking of the store macros without a gap; the route elsewhere is
clean.

The route took 3 h 38 min on fourteen threads, 17 minutes more than
r11's capped route (3 h 21 min), most of it in the first three passes;
its first two passes shared the machine with the studies above. At this
length ``make signoff`` from an empty build folder still exceeds one
session: 1 h 32 min to global route, 3 h 38 min of detailed route, then
the routed ECO (about 80 minutes in r12) and sign-off (about 35).

Sign-off checks of the routed database, without ECO
---------------------------------------------------

The routed database went through fill (``flow/finish.tcl`` with
``FINISH_ODB`` at ``9_route.odb``, 3 min 21 s) and GDS (23 s), and then
through sign-off checks run alone (``signoff run --only``, so no
sign-off verdict): ``slack,clocks,electrical,parasitics`` and
``routing,lvs,drc``, three cores each. The routed ECO did not run. On
extracted wires, sign-off reads (worst slack of the reports, ps)::

    mode    corner   setup     hold
    func    SS       +24.4     +7.3
    func    TT      +224.8     +7.2
    func    FF      +300.6     +9.5
    shift   SS     +6198.9     +7.3
    shift   TT     +6361.6     +7.2
    shift   FF     +6439.2     +9.5

``slack`` passes every timing item (48 of 50; the two fails say that
nothing fails under the pending rows of r12's setup and hold misses),
``parasitics`` passes, and ``lvs`` passes its tracing (7 of 8; the
eighth says that nothing fails under r12's row of shorts). Global route
had read setup +20.0 ps at SS and hold +17.3 ps at FF on its estimates,
so the margins of 25 and 20 ps held: setup came out 4.4 ps better
extracted and hold at FF 7.8 ps worse. ``electrical`` stays open: 39
pins over the 320 ps slew limit at SS (23 at TT, 24 at FF), the worst
the clock pins of the ``u_complex/parent_q`` registers at 369.6 ps,
then queue data nets; these are the routed ECO's to repair.
``routing`` (27 minutes) finds the router's 4 markers and nothing else:
M4 spacing between ``bist_store_rdata[256]``, ``[320]``, ``[384]`` and
``[448]`` and store macros 0 to 3 at y = 44.184 um, and no short (its
other fail says that nothing fails under r12's row of shorts). ``drc``
and ``clocks`` were still running when these figures were written.

7. The tree-stage changes at global route
=========================================

The store clock change (commit 057ef31) and the constraint order
(commit 75515d9) were run together from r14's placement (without the
blockages) through the tree stage, its repair and global route, beside
the route's last passes and the sign-off checks below. Against r14::

    figure                                     r14                 new tree stage and order
    hold TNS at the tree repair's start (ns)   -86.3               -79.0
    tree repair hold buffers                   3,267               2,852
    setup at the tree repair's end, SS (ps)    +3.0                +7.3
    global route before repair, SS setup       -145.9, TNS -6,481  -95.1, TNS -1,880
    global route before repair, FF hold        -110.5, TNS -2,360  -49.2, TNS -474
    after the first repair, SS setup (ps)      -6.3 (margin 25)    -15.9 (margin 25)
    after the first repair, FF hold (ps)       +17.3 (margin 20)   +18.7 (margin 20)
    global-route hold buffers                  2,765               2,903

Before repair, global route reads setup 50.8 ps better and a fifth of
the FF hold TNS; the repairs insert 5,755 hold buffers in all against
6,032. After its second setup round the stage ends at setup +22.4 ps
SS and hold +18.7 ps FF (r14: +20.0 and +17.3), with no overflow (26.13%)
and 13,179 um2 of design area (r14 13,215), in 65 minutes beside the
other runs (r14 58 minutes).
