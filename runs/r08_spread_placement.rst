.. ============================================================================
.. r08_spread_placement.rst -- frozen RTL, spread placement, tree and route
.. ============================================================================

==========================================================
r08 Frozen RTL with a spread placement, tree and global route
==========================================================

The frozen RTL (commit db4e792, 41,859 cells) was taken from synthesis to
global route on a new machine, with four changes aimed at the first
detailed route (r07), which left half of its 29,371 markers on M2 and did
not converge:

- The global placement target density fell from 0.60 to 0.50, since the
  placed picture of r03 showed the cells packed into clusters with wide
  empty areas beside them.
- Every cell has one free site on each side in global and detailed
  placement, so that abutting cells no longer crowd each other's M2 pin
  access.
- Hold repair in the tree stage may use the kit's HB delay cells.
- Each store macro gate may hang on any net of its clock domain near the
  mean arrival, chain nets of the builder's balance included. In r05 the
  only register leaves of the ungated domain were 83 to 123 ps late, so
  the store macros were clocked 190 ps after the registers.

Placement
=========

Spreading costs setup at placement. The worst path runs from the input
buffer's head pointer through two fanout-35 buffers into the steering
registers, 184 ps of it in one wire::

    35   45.9  123.1  184.4  427.1 ^ u_input/place3890/Y (BUFx5_ASAP7_75t_L)

A control run from the same floorplan at a density of 0.60, with the same
padding, was taken through the tree for comparison.

Clock tree
==========

The tree stage crashed in repair_design after the tree was built (signal 11
in ``dbNetwork::net``), but the same repair on the saved tree database in a
new session ran clean, so repair is now a stage of its own
(``cts_repair.tcl``). The store macros are now clocked at 393 to 472 ps
against a register mean of 399 ps at SS, and hold repair needed 3,381
buffers against 8,308 in r05::

    --- clock tree
    slow  setup      3.4 ps  tns        0.0 ps   hold     12.5 ps  tns        0.0 ps
    fast  setup    302.3 ps  tns        0.0 ps   hold      1.7 ps  tns        0.0 ps

The project's clock report (``tests/clock/clock_report.tcl``) on this
database gives the figures below, with clock wires estimated on M5.

=====================================  ==============  ==============
Figure                                 SS              FF
=====================================  ==============  ==============
Mean insertion, 4,710 registers (ps)   398.8           224.3
Insertion, min and max (ps)            371.8, 453.7    205.5, 258.1
Register skew, max less min (ps)       82.0            52.5
Port registers against the mean (ps)   -12.7 to +19.4  -10.9 to +21.1
=====================================  ==============  ==============

The root gates are not at one depth. The read gate is clocked at 136 ps and
the two input capture gates at 262 ps, because the builder delays each gate
by what its subtree lacks.

Global route
============

Holding back half of M2 and a third of M3 left overflow that the router
had not removed after 14 extra iterations of about two minutes each, so
that run was stopped and the quarter on every layer of r06 restored. The
route then had no overflow at 26.6% of the resources, with 576,262 um of
wire, in three minutes.

Repair with HB delay cells for hold put four HB4 cells on the path from
the steering unit into the template registers once they were legalized
and routed, and setup fell to -273.6 ps. Hold repair here now uses plain
buffers, and a second setup pass runs on the legalized repair.

=================================  ============  ==============  ==============
Figure                             Placement     Clock tree      Global route
=================================  ============  ==============  ==============
Setup at SS (ps)                   -51.2         +3.4            0.0
Hold at FF (ps)                    not judged    +1.7            -52.9
Hold TNS at FF (ps)                not judged    0               -178.4
Slew, capacitance, fanout misses   not judged    0               56
Design area with macros (um2)      12,420        12,946          13,032
Utilization                        48%           50%             51%
Control at density 0.60, setup     -31.7         -9.1            not run
Control at density 0.60, hold      not judged    3,562 buffers   not run
=================================  ============  ==============  ==============

The placement slack is read with ``scan_en`` held low. The 56 misses after
global route are mostly the clock pins of ``u_complex/tmpl_uop_q``, on leaf
nets whose sinks spread over 52 by 18 um, and pins of one tie net in
``u_complex`` that reaches 69 loads across 84 um, since synthesis gives
each unit one tie cell of each kind. Hold at FF stops at -52.9 ps on the
same template registers, whose clock arrives late on those leaves. The
routed ECO stage splits such leaves and gives each tie load its own cell.

Stage times on eight threads were 8 minutes for global placement, 16 for
the tree repair and 22 for global route with its repair.
