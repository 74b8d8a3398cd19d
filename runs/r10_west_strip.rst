.. ============================================================================
.. r10_west_strip.rst -- partial blockage over the west-edge strip
.. ============================================================================

==========================================
r10 Partial blockage over the west strip
==========================================

Run r09 showed the strip within 12 um of the west edge as the densest part
of the core after global route: the input buffers of the 800 decode-group
pins, their hold buffers and the input capture registers. This trial
placed the frozen floorplan of r08 again with a partial blockage of 30%
over the 15 um strip along the west edge, for global placement only. The
blockage is taken off before the database is written, since it would
otherwise cover the endcaps of the west rows; the first trial left it in
and detailed placement failed its row check on all 469 of them::

    [WARNING DPL-0004] Placed in rows check failed (469).
    [ERROR DPL-0033] detailed placement checks failed.

The placed databases compare as follows. The strip figures count the cells
whose outline ends within 12 um of the die's west edge, taps aside, and
setup is read at SS on placement parasitics with ``scan_en`` held low.

=================================  ==============  ==============
Figure                             r08             r10
=================================  ==============  ==============
Input buffers in the strip         801             801
Flip-flops in the strip            1,076           316
Other cells in the strip           1,153           317
Setup at SS (ps)                   -51.2           -3.5
Setup TNS at SS (ps)               -433.5          -10.0
=================================  ==============  ==============

The capture registers now stand east of the strip, which leaves room for
the hold buffers that the tree stage puts between each pin and its
register, and the steering paths from the input buffer got shorter. The
floorplan check and the early sign-off passed on this placement, and the
change is kept in ``global_place.tcl``.

The tree stage, run on this placement with the r08 scripts, gives the
figures below against r08's tree.

=================================  ==============  ==============
After the tree and its repair      r08             r10
=================================  ==============  ==============
Setup at SS (ps)                   +3.4            -1.7
Hold at SS and FF (ps)             +12.5, +1.7     +16.1, +5.4
Hold buffers                       3,381           2,794
Cells in the strip, taps aside     5,317           2,646
Hold buffers in the strip          2,187           1,163
Design area with macros (um2)      12,946          12,902
=================================  ==============  ==============

Global route of this tree had no overflow, at 26.0% of the resources and
562,084 um of wire (r08: 26.6% and 576,262 um). Before its repair the
routed estimate read setup -106.3 ps at SS and hold -100.9 ps at FF (r08:
-107.1 and -126.1 ps). The repair had not ended at the close of the
session, and the detailed route of this placement has not run, so whether
the detailed router converges faster is still open.
