.. ============================================================================
.. r24_setup_wires.rst -- setup repair on scaled wire estimates
.. ============================================================================

==================================================================
r24 Setup repair on scaled wire estimates
==================================================================

Runs r21 and r23 repaired setup at global route to margins of 25 and
50 ps and read -17.6 and -8.1 ps on the extracted wires of the detailed
route. On r23's worst path (``u_queue/space_ok_q`` to
``u_merge/m1_uop_q[356]``) the loss of 69 ps lay mostly at x1 drivers on
long nets, whose extracted capacitance came out 1.3 to 1.75 times the
global route's estimate:

.. code-block:: text

   net of u_merge/_5342_ (OR3x1)     9.1 fF estimated   16.0 fF extracted   slew 114.4 -> 203.0 ps
   net of u_queue/_07123_ (INVx1)    7.4 fF estimated    8.6 fF extracted   slew  63.2 -> 133.9 ps

A margin on the slack repairs every path alike. Scaling the wires makes
the repair size up exactly the drivers whose delay grows with the wire.

1. Change
=========

The global route's two setup repairs run on signal wires (M2 to M7)
whose resistance and capacitance are 1.25 times the platform's values,
and the hold repair and every report on the platform's values. The
margin stays 50 ps. The run starts from r22's tree database (t1, the
same as r23's) and runs the global route and the detailed route, with
the stage's script of this change. It stops at the routed ECO's repair,
whose own extraction gives the routed figures.

2. Results
==========

The figures below compare r24 with r23 at the same stages. The global
route's figures are on the plain estimate. Power is the sign-off's power
check on the routed database before any ECO (``make power-breakdown
POWER_LAYOUT=9_route``, runs/r24_power_breakdown_9_route.txt), against
r23's final database.

=====================================  ================  ================
Figure                                 r23               r24
=====================================  ================  ================
Global route, setup SS repaired (ps)   +50.0             +81.0
Global route, hold FF (ps)             +19.0             +19.0
Hold buffers of the global route       2,645             2,345
Cells resized by setup repair          637 (521 VT)      1,858 (1,630 VT)
Design area after global route (um2)   13,021            13,027
Detailed route                         0 markers         0 markers
Extracted, setup SS (ps)               -8.1              +78.0
Extracted, hold FF (ps)                +5.2              +3.8
Cells, full load (mW)                  9.841 (final)     9.869 (routed)
Cells, simple-only (mW)                11.692 (final)    11.740 (routed)
Cells, idle (mW)                       0.936 (final)     0.965 (routed)
Sequencer simple-only share            7.6% (final)      7.6% (routed)
=====================================  ================  ================

Setup now loses 3 ps between the global route and the extracted wires,
where r23 lost 58 ps, and r24 reads +78.0 ps at SS before any ECO. The
setup repair swapped 1,630 cells to faster thresholds, and the SLVT share
of all cells is 10.4% in the breakdown's count (limit 32%). Cell power at
full load stays under the release 1.1 target of 9.97 mW. Hold at FF still
loses 15 ps between the estimate and the extracted wires, as in r23.

3. Routed ECO and skew stage
============================

With the flow of commit 9e33207 checked out over the same build folder,
``make signoff`` went on from the routed ECO's repair. The ECO route
routed every signal net again and left every net wired, and the skew
stage then stopped on its own guard:

.. code-block:: text

   Signal nets wired: 48863 of 48863
   Router markers: 0
   slow  setup     78.2 ps  tns        0.0 ps   hold     32.4 ps  tns        0.0 ps
   fast  setup    288.5 ps  tns        0.0 ps   hold      6.3 ps  tns        0.0 ps
   Registers later than 40 ps after the mean at SS: 45
   Clock cells swapped to SLVT: 27
   Error: skew_eco.tcl, 110 the swap leaves setup 41.7 ps at SS and hold -4.1 ps

The swap took 36.5 ps of hold at SS and as much of setup. An earlier
clock at the swapped registers leaves less time for the paths into them
and lets the paths out of them arrive earlier at their captures. The skew stage swaps by arrival alone and does not weigh the
slack of the paths from and to the registers below a cell, so it cannot
finish r24. The layout step failed after 2,508 s, and none of the
checks ran.

4. Not run
==========

r24 has no finish, views or sign-off. Its figures are the flow's own
extraction and the sign-off's power check on the routed database, not a
signed build, and release 1.1 stays r23's build. The change is on the
main branch after release 1.1's commit.
