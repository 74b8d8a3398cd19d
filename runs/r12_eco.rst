.. ============================================================================
.. r12_eco.rst -- routed ECO of the r11 database
.. ============================================================================

==================================
r12 Routed ECO of the r11 database
==================================

The routed database of r11 (9_route.odb) went through the routed ECO
stages of commit e773852: ``flow/extract.tcl`` (extraction in a session of
its own), ``flow/eco.tcl`` (repair, ``10_1_eco.odb``) and
``flow/eco_route.tcl`` (detailed route of the changed nets, ``10_eco.odb``),
then fill, GDS and the full sign-off run.

Why r11's ECO route failed
==========================

Two causes were found and removed:

- The ECO stage extracted the routed database and wrote its own database
  in the same session. Extraction rewrites the routed wires in memory: in
  one session on the r11 database the wire data fell from 5,727,952 to
  2,574,480 entries, the router's patches among them. The router, reading
  the written database, then met markers at almost every patch: 826,209 at
  30% of its first pass, 1,767,779 at 80%, whether every net or only the
  changed nets carried guides. Extraction now runs in ``flow/extract.tcl``,
  which never writes the database, and the ECO reads its SPEF
  (``build/pnr/9_route.spef``).
- The routed stage saves the guides of every net (``-save_guide_updates``),
  and the router routes every net that has guides. The ECO now clears the
  guides of every net that keeps its wires, so that 2,425 nets (of 47,546)
  are routed: track assignment handled 16,485 wires against 398,170.

Repair
======

On the extracted r11 database, at three corners (SS and FF for repair, TT
for the clock-pin slew bar of 60 ps)::

    --- routed
    slow  setup    -24.1 ps  tns      -87.4 ps   hold     13.6 ps  tns        0.0 ps
    fast  setup    290.6 ps  tns        0.0 ps   hold    -14.8 ps  tns     -425.1 ps
    Slew, capacitance and fanout violations: 103
    Register clock pins over 60.0 ps at the typical corner: 327

The stage then made these changes, in this order:

- Trunk rule: the ``clock_trunk`` rule took the layers' own width on ten
  layers (the double spacing stays), and the 268 trunk nets lost their
  wires.
- Delay chains: the tree builder had balanced three shallow gated branches
  with chains of BUFx12f ahead of their clock gates, on the ungated clock.
  Where the gate's enable had the setup slack, the chain's buffers nearest
  the gate moved below it: 3 of 3 at ``u_gate_merge/gate`` (53.1 ps of
  delay, enable slack 253.4 ps), 8 of 8 at ``u_sequencer/leaf_gate_0``
  (139.0 ps, 285.9 ps) and 9 of 11 at ``u_sequencer/u_patch/leaf_gate_8``
  (154.0 ps, 206.1 ps). Those 17 buffers drew 0.102 of the 0.134 mW that
  the sequencer drew with its gates closed in r11.
- Clock leaves: 22 nets with register clock pins over 50 ps at TT (up to
  361.2 ps on ``clknet_leaf_15_u_queue/_07572_``, whose 31 sinks spread
  over 100 um along the east edge on M2 and M3) were split into groups of
  at most 12 sinks within 20 um, 83 BUFx12f leaf buffers in all.
- Tie cells: 555, one for each tie load.
- repair_design: 31 slew misses, 19 buffers and 2 resizes.
- Setup, ``scan_en`` held low: 10 endpoints, to +1.7 ps on the stage's
  parasitics (3 threshold swaps, 1 pin swap).
- Hold, margin 5 ps, plain buffers: 769 endpoints, 744 buffers (+0.4% of
  area), to +5.0 ps.
- Legalization of the new and resized cells alone: 1,406 cells, 2,605.9 um
  in all, 7.2 um at most.

1,024 nets whose pins changed lost their wires; with the new nets, 2,425
nets were routed. The repair stage took 8 minutes and 3.5 GB.

Detailed route of the changed nets
==================================

The first route of ``10_1_eco.odb`` ran on fourteen threads with the cap
of six passes (then in ``flow/eco_route.tcl``). Track assignment took
16,485 wires (r11's whole route: 398,170), and the passes read the whole
die, so each took about as long as a pass of r11's full route:

=====  ==========  =========
Pass   Minutes     Markers
=====  ==========  =========
1      29.4        2,889
2      36.9        286
3      stopped     252 at 90%
=====  ==========  =========

After the first pass no marker was ``Rect Only``: the trunks at the plain
width cleared r11's 568. The 286 markers after the second pass::

    Viol/Layer          M2     V2     M3     V3     M4     V4     M5     V5     M6     V6
    CutSpcTbl            0      0      0      8      0     10      0     18      0      3
    EOL                  6      0      1      0      1      0      0      0      0      0
    Metal Spacing       17      0     38      0     17      0     13      0      2      0
    Short              102      2     13      0      2      0      0      0      0      0
    eolKeepOut          24      0      3      0      6      0      0      0      0      0

Twelve minutes into the third pass the router stopped with DRT-1231 (no
access point) on ``u_input/g_entry[1].bytes_q[355]$_DFF_P_/SE`` and
``u_input/g_entry[1].bytes_q[109]$_DFF_P_/D``, and wrote no database. The
router repeats exactly at a fixed thread count, so the stage was capped at
two passes (``-droute_end_iter 1``) and run again from the same
``10_1_eco.odb``, to give the database of those two passes with its 286
markers. The cause of the two pins' lost access (new cells legalized beside
them, most likely) was not read.

The capped run repeated both passes exactly (2,889 and 286 markers; 27.7
and 36.5 minutes beside a CI run) and wrote ``10_eco.odb``: 70 minutes for
the stage and 27.0 GB, 473,626 um of wire.

Timing after the ECO
====================

``flow/eco_route.tcl`` extracted the written database in a session that
writes nothing more, and read it at three corners (``scan_en`` held low
for setup)::

    --- after the ECO
    slow  setup     -1.1 ps  tns       -2.1 ps   hold     -4.8 ps  tns       -8.9 ps
    fast  setup    291.7 ps  tns        0.0 ps   hold     -7.6 ps  tns      -15.5 ps
    Slew, capacitance and fanout violations: 34
    Register clock pins over 60.0 ps at the typical corner: 0

against -24.1 ps setup, -14.8 ps hold at FF, 103 electrical misses and 327
clock pins over 60 ps before it. The 34 left are slews of 321 to 366 ps on
data nets (``g_simple[4].u_simple/_615_/A`` the worst), left after the
stage's repair on the parasitics of the database before it.

The clock report (``tests/clock/clock_report.tcl`` on the finished
database with the ECO's SPEF) reads register skew 135.2 ps at SS and 114.2
ps at FF (r11: 143.3 and 140.5), mean insertion 399.9 and 234.3 ps, and
port registers from -26.1 to +46.2 ps of the mean at SS and -16.7 to +24.7
ps at FF (r11: up to +100.3 and +105.2). 113 of 1,997 lie outside the
project's own window of +-30 ps at SS (r11: 67), none at FF, all of them
``u_queue/rn_uop`` registers behind the new leaf buffers. The
root and capture gate rows are read with the SPEF given: u_gate_merge's
clock now comes at 149.5 ps SS (r11 200.4), since its delay chain moved
below it.

Sign-off of the ECO database
============================

``make finish`` (fill from ``10_eco.odb``) and ``make gds`` gave
``final.odb`` and ``final.gds``, and the full run ``signoff run
signoff/polecat_ms.toml -j 5 --record`` (35 minutes, beside the power runs
and the views) judged them::

    SIGNOFF FAIL polecat_ms (not signed off): 22 passed; failed: routing, lvs, slack, clocks; open: drc, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its failing items::

    routing    210 rule markers: Short M2 102, M3 8, M4 2; Cut_Short V2 2; cut spacing V3 8, V4 10, V5 18, V6 3;
               EOL keep-out M2 24, M3 3, M4 6; end-of-line spacing 8; metal spacing 16; 110 shorts between nets;
               pending rows Rect_Only (nothing under it now) and Metal_Spacing of r11 stale
    lvs        102 shorts, the router's unfinished shorts (r11's database passed)
    slack      setup/func/SS -1.052 ps, 2 of 10,633 endpoints; hold -4.8 ps SS, -4.6 ps TT, -7.6 ps FF, 2 to 4 endpoints
    clocks     port_skew/func/SS 59.46 ps against 58.8 ps (1 of 2,013); pending row slew/* stale: clock slew passes
    drc        8 markers in 59 of 294 windows (M4.AUX.3 2, M4.S.1 2, V4.S.1-2-3 4), open under its row
    electrical 18 slews over 320 ps at SS and 16 at FF in each mode (worst 366.0 ps), open under its row

Passing figures: clock slew at the registers within 60 ps at TT (r11: 361
ps), port skew at TT and FF within 58.8 ps, setup +226.3 ps TT and +288.9
ps FF, power 54.4 mW at full load, IR drop 1.23% (8.6 mV), wire 473,627 um
with 571,466 vias, cell area 5,916.5 um2, coverage, mutants, gate-level
simulation, equivalence and the ``rtl`` comparison (every register
proved). The pending rows were then rewritten to the items above, and a
run of routing, drc, lvs, slack, clocks and electrical alone (``--only``,
same database) read all six as open under them (SIGNOFF PARTIAL).

The project's own checks on the same database:

==============================  =====================================================
Check                           Result
==============================  =====================================================
Scan shift, routed netlist      20 of 20 pass, all 16 chains
SLVT share                      8.7% (4,118 of 47,409 cells), pass
Utilization                     47.95% at the floorplan, pass
Floorplan drop, six bumps       VDD 2.36% pass, VSS 2.50% fail (at most 2.4%)
Idle cell power                 1.072 of 10.856 mW, 9.9%, pass (at most 15%)
Sequencer, simple-only          0.035 of 0.533 mW, 6.5%, pass (at most 10%); 4.7%
                                with its clock tree (r11: 22.2%, fail)
Store macros per cycle          mean 1.948 in full load, 0 in the others, pass
Clock report                    skew 135.2 ps SS and 114.2 ps FF; 113 of 1,997
                                port registers outside +-30 ps at SS, fail
==============================  =====================================================

Sign-off power of the three workloads: 54.4 mW full load, 37.3 mW simple
only and 25.7 mW idle, each with the macros at the specification's adder.
The views (LEF, netlist, SDC, SPEF and Liberty of each corner, each corner
in its own session) were written from the same database.

The ECO database trades r11's LVS pass for the router's unfinished shorts:
two passes of the ECO's route leave 110 shorts, where r11's nine passes of
a full route left none. More passes of the ECO's route need the DRT-1231
stop mended first; taking the wires off the nets of the two pins without
access point and routing again is the next attempt.
