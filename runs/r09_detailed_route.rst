.. ============================================================================
.. r09_detailed_route.rst -- detailed route of the r08 global route
.. ============================================================================

======================================
r09 Detailed route of the r08 database
======================================

The r08 global route database (46,592 cells, no overflow) was routed on ten
threads, on M2 to M7, with the passes capped at 40 so that a routed
database is written even if the router does not converge. Pin access found
701 unique instances and 691 access patterns in under a minute, and track
assignment took 30 s.

The spread placement and the cell padding of r08 cut the markers after the
first pass from 29,371 (r07) to 24,952, and the M2 end-of-line keep-outs
from 8,376 to 7,308. Each of the first passes still takes most of an
hour::

    [INFO DRT-0199]   Number of violations = 24952.
    [INFO DRT-0267] cpu time = 06:57:56, elapsed time = 00:43:51, memory = 19847.02 (MB), peak = 22288.88 (MB)
    [INFO DRT-0199]   Number of violations = 6179.
    [INFO DRT-0267] cpu time = 09:04:04, elapsed time = 00:59:30, memory = 21539.73 (MB), peak = 25150.57 (MB)

The markers after the second pass (the 1st optimization iteration) by type
and layer are these. ``Rect Only`` markers, about 1,470 of them on M2, M4
and M5, fell only slowly over the next pass::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
    CutSpcTbl            0      0      0      0     68      0     51      0     16      0
    EOL                  0    437      0     64      0     50      0      3      0      2
    Metal Spacing       51    104      0    471      0    245      0     46      0      7
    Rect Only            0    502      0    205      0    551      0    305      0      8
    Short                0    275      8    139      0     50      2     13      0      1
    eolKeepOut           0   1823      0    224      0    234      0     44      0      7

=================================  ==============  ==============
Pass                               r07             r09
=================================  ==============  ==============
Cells                              50,743          46,592
First pass, time (minutes)         54              44
First pass, markers                29,371          24,952
Second pass, time (minutes)        not reached     60
Second pass, markers               not reached     6,179
Third pass, time (minutes)         not reached     46
Third pass, markers                not reached     5,299
Fourth pass, time (minutes)        not reached     34
Fourth pass, markers               not reached     1,542
=================================  ==============  ==============

The fifth pass left 1,043 markers, and the sixth was still running at the
end of the session, so there is no routed database, and the ECO, fill, GDS, hand-off views and full
sign-off run of the layout did not run. Where the remaining markers lie was
not read, because the router writes its marker file only every five passes
and at the end.

The cell density of the global route database in 10 um bins points at the
west edge. Every bin of the first column holds cells at 0.58 to 0.61 of its
area, although 2.16 um of each is die margin without rows, against at most
0.52 anywhere else. The strip within 12 um of the west edge holds 5,319
cells: the 801 input buffers of the decode-group ports, 2,190 hold buffers
behind them, 1,077 flip-flops (most of them the input capture registers)
and 1,251 other cells. The decode-group inputs have a minimum input delay
of 0 ps from the mean clock arrival, so each needs hold delay at FF, and
all of it is placed between its pin and its capture register. The next
placement should give that strip room, by a partial placement blockage
over the outer columns or by letting the capture registers stand further
east, and then judge the first detailed-route pass again.
