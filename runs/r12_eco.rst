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

Sign-off
========

The capped route of the ECO database was running when this record was
written; no sign-off run has judged the ECO database yet, and the r11
sign-off of the database without ECO (runs/r11_route.rst) stands.
