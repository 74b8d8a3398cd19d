.. ============================================================================
.. r22_chain_margin.rst -- balancing chains and the global route's setup margin
.. ============================================================================

==================================================================
r22 Balancing chains and the global route's setup margin
==================================================================

Run r21 left three causes in the tree and repair stages. Its floorplan
sized the core from the smaller netlist, so the die shrank off release
1.0's outline and the bumps. Seven BUFx12f stayed in the balancing chain
above the patch table's gates, whose links of 3.0 to 5.8 um were longer
than the 3 um reach of the BUFx2 swap, and that chain runs on the
ungated clock in every workload. Setup read +23.8 ps at SS after the
global route's repair and -17.6 ps extracted.

1. Changes
==========

The floorplan keeps the outline frozen with the RTL (3,750 sites by 469
rows, die 206.82 x 130.95 um), the tree stage swaps chain buffers within
6 um of their load to BUFx2, and the global route repairs setup to 50 ps
at SS in place of 25 ps. Both variants below start from one placement of
the frozen outline (commit ec2a502, ``make place`` from a clean clone) and
run with 8 threads. t0 keeps r21's tree and margin, and t1 has both
changes. t0 was stopped after its tree stage to free the cores.

2. Tree stage
=============

The tree stage's own lines for the two variants follow.

.. code-block:: text

   t0  Chain buffers in BUFx2_ASAP7_75t_L: 26 swapped above 17 chain ends, 6 taken off, end arrival change -24.9 to +10.0 ps
   t1  Chain buffers in BUFx2_ASAP7_75t_L: 52 swapped above 17 chain ends, 11 taken off, end arrival change -24.9 to +14.9 ps

The port registers against the mean arrival, after the port pads, are
listed below (ps, placement estimates).

=======  ============  =========================  ============
Variant  Mean at SS    Port registers at SS       Outside +-30
=======  ============  =========================  ============
t0       374.2         -25.0 to +37.4             5
t1       373.4         -21.0 to +22.7             0
=======  ============  =========================  ============

3. Repair and global route
==========================

The release build r23 repeated t1's tree, repair and global route logs
line for line, so its figures stand for both. The table compares them
with r21.

=================================  ==============  ==============
Figure                             r21             r22 (t1)
=================================  ==============  ==============
Tree repair: setup / hold SS (ps)  -1.0 / +16.6    -1.1 / +10.0
Tree repair: hold FF (ps)          +9.1            +7.8
Hold buffers, tree repair          2,795           2,765
Global route before repair, SS     -152.1          -236.8
Global route repaired: setup SS    +23.8           +50.0
Global route repaired: hold FF     +16.3           +19.0
Hold buffers, global route         2,885           2,645
=================================  ==============  ==============

Setup before the global route's repair reads 85 ps worse than r21 on the
new placement, and the 50 ps margin was reached without overflow.

4. Power at global route
========================

``make power-breakdown POWER_LAYOUT=8_groute`` measured both global-route
databases with the sign-off bench's activity on estimated wires
(runs/r22_power_breakdown_8_groute.txt for t1). The sequencer's share
counts every cell under ``u_sequencer``, as ``make power`` does.

===================================  ===========  ===========
Figure (TT, mW)                      r21          r22 (t1)
===================================  ===========  ===========
Cells, full load                     10.248       10.040
Cells, simple-only                   12.285       12.060
Cells, idle                          1.101        0.972
Clock tree, full load                2.339        2.160
Delay buffers, full load             0.499        0.366
Sequencer, full load                 0.588        0.554
Sequencer, simple-only               0.073        0.038
Of it, chain buffers in u_sequencer  0.049        0.015
Sequencer share, simple-only         12.4%        6.8%
===================================  ===========  ===========

Two BUFx12f remain in the sequencer's chain (``delaybuf_77`` and
``delaybuf_78``), whose links are longer than 6 um. These are estimates
and were not compared with a routed sign-off of the same database.

5. Not run
==========

An ECO route of r21's database with the changed ECO scripts (every
signal net routed again from its guides) reached 80% of its second pass
with 4,336 markers in 50 minutes on six threads, and was stopped so that
the release build's detailed route would have the memory. Its end, and
whether every net is wired after it, were not seen.
