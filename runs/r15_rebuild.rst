.. ============================================================================
.. r15_rebuild.rst -- rebuild from the floorplan with the store-macro gap,
..                    leaf buffers at their sinks and new route capacities
.. ============================================================================

=======================================================================
r15 Rebuild from the floorplan
=======================================================================

Run r15 rebuilt every layout stage from the floorplan with ``make``, from
the synthesis netlist of r14 (its inputs unchanged), at the stage scripts
of commit 9e633af. Against r14 (runs/r14_rebuild.rst) it carries five
changes, three of them committed after r14 was built and judged there only
at placement, the tree stage or global route, and two new ones:

* the store gates' clock window and the measured moves of the tree stage
  (commit 057ef31), and the wire estimate ahead of the constraints
  (commit 75515d9), judged at global route in r14's section 7;
* partial blockages over the band above the store macros and the two pin
  channels between their columns (commit 40c8ade), judged at placement;
* the upper store macros one M4 pitch above the lower ones (section 1);
* global-route capacities held back by layer (section 2);
* leaf buffers moved to their sinks at the tree stage (section 3).

Thread counts are those of the scripts: eight, the detailed route
fourteen. The studies named below ran beside the stages.

1. Store macros one M4 pitch apart
==================================

r14's detailed route ended with four M4 spacing markers at
y = 44.16 to 44.21 um, one at the first read-data pin of each upper store
macro (``bist_store_rdata`` bits 256, 320, 384 and 448). The macro's
lowest pin lies 48 nm above its edge, and the lower macro's M4 obstruction
covers its whole outline, so with the two abutted the pin's wire stood
48 nm from a wide shape, where the kit's M4 spacing table asks 72 nm. The
floorplan now places the upper half one M4 pitch (48 nm) higher, as the
stacked queue banks already stand 32 nm apart: the pins stay on track and
the gap is 96 nm. The gap lies inside the macros' 0.5 um halos, so no row
enters it; the die (206.82 x 130.95 um) is unchanged, and the floorplan
check passes every rule on the new global placement (``make
check-floorplan``: store macros still read as flush, two rows of four on
the south edge).

2. Global-route capacity by layer
=================================

Every cell pin is reached from M2 through V1. r14's first detailed-route
pass left 20,302 markers, 12,937 of them on M2 (7,383 end-of-line
keep-outs, 2,432 rechecks, 1,598 shorts, 1,524 end-of-line), with a flat
0.25 of every layer's tracks held back at global route. Five settings were
routed globally on one database, r14's placement with the committed tree
stage and its repair (before the global-route repair), each alone in a
session::

    held back (M2 / M3 / M4 / M5-M7)   M2 demand   wirelength   vias      overflow
    0.25 / 0.25 / 0.25 / 0.25 (r14)    205,303     562.9 mm     432,610   0
    0.5  / 0.35 / 0.15 / 0.15          155,961     546.7 mm     448,571   0
    0.4  / 0.3  / 0.15 / 0.15          171,495     542.6 mm     438,697   0
    0.6  / 0.45 / 0.2  / 0.15          124,681     548.8 mm     468,339   0
    0.65 / 0.5  / 0.15 / 0.15          112,576     548.6 mm     476,498   0

Every setting ended without overflow after 6 to 10 extra iterations. The
stage script's earlier note, that half of M2 and a third of M3 left
overflow, dated from a denser placement and no longer holds. The fourth
setting (0.6, 0.45, 0.2, 0.15) is kept: it takes 39% of the global routes
off M2 for 8% more vias, and leaves M4, the macros' pin layer, a little
more than the fifth. It is set in ``flow/route_layers.tcl``, which the
global route stage and both ECO stages read, so that the ECO's incremental
global routes see the same capacities. Whether it shortens the detailed
route is read in section 6.

3. Leaf buffers at their sinks
==============================

On r14's tree database, 35 of 571 clock nets had their driver 20 to 93 um
from the centre of their sinks, most of them leaves of the complex
decoder's and the sequencer's gated clocks: their sinks lie west of store
ways 1 and 2 (x = 67 to 75 um), and their buffers stood at the ways' east
edge (x = 111.71 um), where the legalizer had put them off the macros. The
leaf ``clknet_3_1__leaf_u_complex/_0891_`` drove ten ``parent_q``
registers at (67.5 to 73.0, 52.1 to 62.9) um from (114.4, 37.8) um. Routed,
such leaves reached 366 ps of slew at TT on the register clock pins
against 60 ps: sign-off's clocks check on r14's routed database without
the ECO (``signoff run --only clocks``, 40 min at two jobs) reads::

    fail slew/func/TT: 365.51 ps (at most 60), u_complex/parent_q[26]$_SDFFCE_PP0P_/CLK; 162 of 4796 pins over
    pass port_skew/func/SS/core_clk: 0.045734 ns (at most 0.0588), u_sequencer/row_q[2][4]$_DFFE_PP_/CLK; 0 of 2013 port registers over
    pass port_skew/func/TT/core_clk: 0.032933 ns (at most 0.0588); 0 of 2013 port registers over
    pass port_skew/func/FF/core_clk: 0.028603 ns (at most 0.0588); 0 of 2013 port registers over
    fail pending/port_skew/*: nothing fails under the pending row polecat_ms:clocks:port_skew/*: remove the row

and its electrical check read 39 slews over 320 ps at SS, the worst of
them these clock pins (369.6 ps). Port skew, which failed r12 at one
register behind the ECO's leaf buffers (59.5 ps), passes on r14 without
any ECO buffer: 45.7 ps at SS, from the tree stage's port-register
balance alone. An ECO of r14 was started and stopped: its route of 772
changed nets was at 40% of its first pass after 33 minutes on six
threads (21 GB), which a detailed route of r15 could not run beside.

The tree stage now moves a leaf's buffer, with its dummy loads, to the
centre of its sinks' box when it lies more than 10 um from it, and
legalizes (``flow/cts.tcl``), so that the long wire becomes the parent's,
with one buffer input as its load. Read on tree databases with placement
estimates and M5 clock wires::

    figure                                          r14's placement    r15
    leaf buffers moved                              37                 35
    register clock pins over 60 ps at TT, before    98 (r14's tree)    n/a
    register clock pins over 60 ps at TT, after     0                  12
    setup after the tree, SS (ps)                   -87.2, TNS -1,739  -87.2, TNS -3,335
    hold after the tree, FF (ps)                    -57.3, TNS -58,755 -74.8, TNS -76,614
    hold after the tree, SS (ps)                    -88.6, TNS -80,175 -118.0, TNS -110,636

The first column rebuilt the tree from r14's placement with every
committed tree-stage change, the second is r15's own tree on its new
placement (blockages and macro gap). The twelve pins left over 60 ps in
r15 (64.3 to 65.0 ps) are ``u_queue/rn_uop`` port registers on one net
of the port-register balance (``port_pad_net_207207``), which the tree
stage adds after the leaves are moved; the routed ECO splits what
remains over 50 ps. Hold after the tree
is worse on r15's placement than on r14's (TNS -76.6 against -58.8 ns at
FF), and the tree repair inserted 3,447 hold buffers (r14 3,267).

4. Stage times
==============

.. list-table:: Stage times of r15 (wall clock)
   :header-rows: 1

   * - Stage
     - Time
     - Peak memory
     - Beside it
   * - Floorplan, scan swap, power grid
     - 1 min 54 s
     - 1.4 GB
     - global-route capacity studies (section 2), r14's ECO
   * - Global placement
     - 11 min 51 s
     - 1.2 GB
     - the same
   * - Scan stitch, port buffers, repair, detailed placement
     - 2 min 45 s
     - 1.8 GB
     - r14's ECO
   * - Tree (``flow/cts.tcl``)
     - 28 min 57 s
     - 1.5 GB
     - a second tree stage from r14's placement (section 3), r14's ECO
   * - Tree repair (``flow/cts_repair.tcl``)
     - 19 min 13 s
     - 2.4 GB
     - sign-off's clocks check of r14 (two jobs)
   * - Global route and repair
     - 49 min 26 s
     - 3.1 GB
     - a CI run on a clean clone (25 min)

The tree repair ran twice: its first run wrote its database and then
stopped in its own report, on a macro whose clock a delay chain moved
below its gate now drives (queue bank 0's write clock), and make deleted
the database. The report now finds the gate above such a chain (commit
9e633af), and the stage ran again; the time above is the second run's.
The tree stage and global placement ran slower than r14's (4 min 53 s and
7 min 12 s alone) beside the other runs.

5. Global route
===============

::

    --- global route
    slow  setup    -89.0 ps  tns    -1468.1 ps   hold    -11.8 ps  tns      -18.6 ps
    fast  setup    291.5 ps  tns        0.0 ps   hold     -7.2 ps  tns      -17.5 ps
    --- global route, first repair
    slow  setup     24.0 ps  tns        0.0 ps   hold     22.4 ps  tns        0.0 ps
    fast  setup    291.5 ps  tns        0.0 ps   hold     19.3 ps  tns        0.0 ps
    --- global route, repaired
    slow  setup     24.0 ps  tns        0.0 ps   hold     22.4 ps  tns        0.0 ps
    fast  setup    291.5 ps  tns        0.0 ps   hold     19.3 ps  tns        0.0 ps

Before repair, setup reads -89.0 ps (TNS -1,468 ps) against r14's -145.9
ps (TNS -6,481 ps), and hold at FF -7.2 ps (TNS -17.5 ps) against -110.5
ps (TNS -2,360 ps). The slew repair fixed 49 nets (75 buffers, 15
resizes), the setup repair 79 endpoints (70 buffers, 365 resizes, 8
clones), and the hold repair found 2,526 endpoints under its 20 ps margin
at FF and inserted 2,385 buffers, 5,832 hold buffers with the tree
repair's 3,447 (r14 6,032). The second setup round found 3 endpoints.
The stage ends at setup +24.0 ps SS and hold +19.3 ps FF on global-route
estimates, with no slew, capacitance or fanout violation; the design area
is 13,264 um2 with macros (r14 13,215). The first global route ends
without overflow at 31.17% of the resources, 609,699 um of wire; M2
carries 147,767 of demand against r14's 205,303 under the flat 0.25, at
56.92% of its reduced capacity. The incremental routes of the repairs
reported no overflow.

Hold before repair is nearly met, yet most of the 2,385 buffers go to
endpoints between 0 and 20 ps, the margin. r14 measured the margin's
cause as +17.3 ps at FF on global-route estimates against +9.5 ps
extracted, a gap of 7.8 ps; a margin nearer that gap would insert fewer
buffers into M2, but it has not been run.

6. Detailed route
=================

The detailed route ran alone on fourteen threads and ended with 0 router
markers after 2 h 0 min 22 s (the router itself 1 h 56 min 49 s), at a
peak of 27.0 GB, against r14's 3 h 37 min 44 s and 4 markers::

    pass                     r15 time    r15 markers    r14 time    r14 markers
    1                        33.4 min    14,581         45.3 min    20,302
    2                        47.1 min     1,495         65.9 min     3,621
    3                        18.4 min     1,154         49.2 min     2,984
    4                        10.0 min        36         29.0 min       102
    5                         3.2 min         6          6.6 min        10
    6 to 8 (stubborn tiles)   4.6 min         0         about 16 min     4

The first pass left 8,768 markers on M2 against r14's 13,434 (end-of-line
keep-outs 5,343 against 7,383; shorts 517 against 1,598), and the second
pass's 1,495 markers have left the band above the store macros (42 in
the 20 um above them, x = 41.5 to 132 um, against r14's 1,269 of 3,621):
they gather in the top band, where the sequencer, merge and complex
decoder meet, in the queue band beside and between the queue macros, and
in a column of the decode band (runs/r15_route_markers_second_pass.png,
drawn over the global-route placement). The last markers before the end
were an M4 spacing between a trunk of ``core_clk`` and a VDD shape in the
queue channel and four M2 end-of-line markers between two merge nets;
the stubborn-tile passes cleared them. No marker of the second pass
lies at the store macros' stacked edge (r14: 4). The routed wire is 507.6 mm with 546,728 vias (r14 477.3 mm and 576,401
vias).

Three of the run's changes act on the route, and their shares cannot be
told apart from this one run: the capacities held back at global route
(M2 demand -28%), the placement blockages (42 markers in the band above
the store macros against 1,269), and 200 fewer hold buffers.

7. Sign-off of the routed database without its ECO
===================================================

The routed database went through fill and the final database (``make
finish FINISH_STAGE=9_route``, 3 min), GDS (under 1 min) and the full
``signoff run signoff/polecat_ms.toml -j 5`` (31 min 30 s) without the
routed ECO. Under the pending rows of r12 the verdict was SIGNOFF FAIL
with 23 checks passed; every fail but two was a pending row under which
nothing failed any more (routing, lvs, drc, slack, clocks), and the other
two were the record (r12's figures) and electrical, open::

    slack        pass   setup +26.8 ps SS, +229.3 ps TT, +300.8 ps FF (func); hold +23.5 ps SS,
                        +19.6 ps TT, +10.3 ps FF (func and shift); shift setup >= 6.197 ns
    routing      pass   0 violations, 0 shorts, 0 of 50,717 signal nets open
    lvs          pass   the GDS's metal and vias traced to the cells' pins
    drc          pass   258 rules of the deck on 59 of the die's 294 windows, 0 judged
                        markers (89,619 in 17 rules that stock blocks break too, not
                        judged); the GDS holds every wire and cell
    clocks       pass   register clock-pin slew at TT at most 59.5 ps (u_queue/rn_uop[287]), 0 of
                        4,796 over 60 ps; port skew 53.0 ps SS, 41.6 ps TT, 34.4 ps FF (58.8)
    electrical   open   7 pins over 320 ps at SS in each mode, worst 341.5 ps at
                        u_queue/g_bank[2].u_ram/_186_/A2; TT (272.8 ps) and FF (286.3 ps) pass
    ir           pass   1.21% on VDD, 0.96% on VSS at full load (2.4%)
    power        pass   54.59 mW on the full-load run
    goals        pass   die area 27,083 um2 (27,100)
    record       fail   r12's figures: cell area 6,099.8 against 5,916.5 um2, setup +26.8
                        against -1.1 ps, wire 507.6 against 473.6 mm

The project's clock report on the same database and sign-off's SS and FF
parasitics (``tests/clock/clock_report.tcl``)::

    Corner  Registers      Mean       Min       Max      Skew
    SS           4710     425.2     383.8     478.6      94.8
    FF           4710     248.5     218.9     283.0      64.1

    Corner       Mean   Min off   Max off   Outside
    SS          425.2     -25.6      10.2         0
    FF          248.5     -23.4      15.9         0

Register skew is 94.8 ps at SS and 64.1 ps at FF (r12 135.2 and 114.2 ps),
and every port register lies within 30 ps of the mean (r12: 113 outside).

Correlation with global route: setup +24.0 ps at SS on
global-route estimates against +26.8 ps extracted, hold +19.3 ps at FF
against +10.3 ps, a gap of 9.0 ps (r14: 7.8 ps). The 20 ps hold margin
and the 25 ps setup margin held. The seven slews are queue nets that
global route repaired with its 15% margin and that read up to 7% over
the limit at SS once routed (section 8).

The pending rows were then brought to this database: the rows of routing,
lvs, drc, slack and clocks, and the project's own clock-report row, went;
the electrical row now gives r15's seven slews. The full sign-off run was
made again with ``--record`` (section 8).

8. Recorded sign-off run
========================

With the pending rows brought to r15, the full run was made again on the
same database, ``signoff run signoff/polecat_ms.toml -j 5 --record``
(run r15b), which wrote ``runs/signoff.csv`` from its figures. Its
verdict (32 min 54 s)::

    SIGNOFF OPEN polecat_ms (not signed off): 28 passed; open: electrical; not applicable:
    frozen, antenna, rebuilt, levels, record

The seven slews at SS (the sign-off's SS report, both modes)::

    u_queue/g_bank[2].u_ram/_186_/A2    341.5 ps
    u_queue/_12304_/Y                   338.8 ps
    u_queue/g_bank[2].u_ram/_170_/A2    335.0 ps
    u_queue/_12280_/Y                   329.9 ps
    u_queue/g_bank[2].u_ram/_177_/A2    329.7 ps
    u_queue/_12290_/Y                   326.5 ps
    u_store/_1745_/B2                   320.8 ps

Three are queue drivers' own outputs and three the inputs they drive in
queue bank 2's wrapper; the limit is 320 ps. Global route repaired
slews with a 15% margin on its estimates and reported none over the
limit; extracted, these nets read up to 7% over it. They are left
to the routed ECO, which repairs on its own extracted wires and was not
run on r15, or to a larger slew margin at global route; neither has run.
