.. ============================================================================
.. r20_clock_tree.rst -- smaller clock tree on release 1.0's placement
.. ============================================================================

==================================================================
r20 Smaller clock tree on release 1.0's placement
==================================================================

The breakdown of r19 put 3.08 of release 1.0's 10.69 mW of cells at the
tree stage into the clock tree, every level of it in BUFx12f. The leaves
drove at most 12 register pins, which a BUFx12f drives at 10 to 15 ps of
slew at TT on placement estimates. The balancing chains on the ungated
clock, 132 BUFx12f each driving one buffer input, drew 0.77 mW in every
workload. The worst register clock-pin slew, 65.2 ps at TT on estimates,
came from a port register pad (``port_pad_207207``, a BUFx2) driving 12
pins over 26 um, not from the tree's own leaves.

The deepest branch runs through two ICGx1 gates in the regular threshold
(``u_gate_read``, then ``u_queue/leaf_gate_0``), 71 and 38 ps at SS, and
the tree builder balances every other gated branch to it with delay
chains above the gates.

1. Changes
==========

Each variant starts from release 1.0's placed database of r19 and runs the
tree stage and its repair, and c1 and c2 also the global route.

=========  ==================================================================
Variant    Change against release 1.0's tree
=========  ==================================================================
c1         Leaves in BUFx4f, no dummy loads, every ICGx1 gate as ICGx2 in
           LVT, balancing chain buffers within 3 um of their load in BUFx2
           with the chain shortened to keep its end's arrival, port pads
           in BUFx4f, power recovery after setup repair at a 60 ps margin
c2         c1, with branch buffers in BUFx6f (``-tree_buf``) and chain
           buffers on longer wires in BUFx4f
c3         c2, with the port register window at 24 ps in place of 30 ps
c4         c1, with chain buffers on longer wires in BUFx4f
=========  ==================================================================

2. Results at the tree stage
============================

The table gives the tree of each variant after the tree stage's repair,
with the power of ``make power-breakdown POWER_LAYOUT=7_cts`` at TT on
placement estimates, under the same bench activity as r19.

=============================  ===========  ===========  ===========
Figure                         1.0 (r19)    c1           c2
=============================  ===========  ===========  ===========
Mean insertion at SS (ps)      444.5        376.7        385.9
Mean insertion at FF (ps)      256.9        216.8        218.2
Hold buffers of the stage      3,447        2,505        2,962
Setup at SS (ps)               -3.3         -2.2         -1.5
Hold at FF (ps)                +7.5         +9.0         +8.6
Tree cells                     961          771          789
Tree power, full load (mW)     3.078        2.142        1.994
Cells, full load (mW)          10.688       9.621        9.506
Cells, idle (mW)               1.327        0.967        0.873
=============================  ===========  ===========  ===========

The tree by level is listed below, as cells and full-load mW.

======================  ================  ================  ================
Level                   1.0 (r19)         c1                c2
======================  ================  ================  ================
Root buffer             1, 0.010          1, 0.011          1, 0.011
Trunk buffers           23, 0.251         22, 0.207         22, 0.183
Delay buffers           132, 0.770        85, 0.386         92, 0.289
Root and capture gates  7, 0.011          7, 0.013          7, 0.012
Unit clock gates        32, 0.020         32, 0.025         32, 0.025
Macro clock gates       20, 0.105         20, 0.105         20, 0.109
Branch buffers          150, 0.619        149, 0.434        150, 0.393
Leaf buffers            400, 1.056        401, 0.760        400, 0.746
Port register pads      36, 0.138         33, 0.154         44, 0.181
Dummy loads             132, 0.042        none              none
fab_clk tree            28, 0.055         21, 0.046         21, 0.046
======================  ================  ================  ================

On c1's tree database the register clock-pin slew at TT, on placement
estimates with clock wires on M5, is at most 38.4 ps (1.0: 65.2 ps). The
first version of c1 left 733 slew faults after power recovery (646 ps on
the inputs of a queue bank, from downsized drivers of wide nets), so the
repair stage now repairs the design again after the recovery.

3. Results at global route
==========================

c1 was taken through global route with the flow's repair. Its power was
measured with ``make power-breakdown POWER_LAYOUT=8_groute``.

=============================  ===========  ===========
Figure                         1.0 (r19)    c1
=============================  ===========  ===========
Setup at SS (ps)               +25.3        +25.3
Hold at SS / FF (ps)           +22.2/+17.1  +30.5/+18.9
Hold buffers, both stages      5,843        5,413
Port registers at SS (ps)      -18.6..+14.2 -15.4..+15.9
Cells, full load (mW)          11.319       10.262
Cells, simple-only (mW)        13.377       12.182
Cells, idle (mW)               1.356        0.999
=============================  ===========  ===========

Before its repair, c1's global route read setup -221.2 ps at SS (1.0:
-89.4 ps), most of it from the slow drivers that the power recovery had
left; the route's design repair fixed 265 slews and its timing repair
brought setup back to +25.3 ps.

4. Port registers
=================

The chain buffers on longer wires, swapped to BUFx4f in c2, c3 and c4,
made their chains slower, and where a chain held no BUFx2 to take off, its
end stayed up to 23.3 ps late ("end arrival change -10.8 to +23.3 ps" in
c2, "-5.7 to +23.3 ps" in c4). The capture gates sit below such a chain,
so input port registers arrived late, where the port clock step can only
pad early registers. The table gives the port registers against the mean
at SS after the port clock step of the tree stage.

=========  ===========================  =====================
Variant    Port registers at SS (ps)    Outside +-30 ps
=========  ===========================  =====================
1.0 (r19)  -24.7 .. +22.1               0
c1         -18.5 .. +13.5               0
c2         -24.9 .. +29.8               0 (4 at global route)
c3         -15.5 .. +28.9               4
c4         -24.6 .. +37.1               9
=========  ===========================  =====================

c2 reached global route with setup +25.2 ps at SS and hold +36.0 and
+19.9 ps at SS and FF, and 2,962 and 2,870 hold buffers at the two
stages, but with port registers from -22.0 to +31.9 ps at SS. The
narrower window of c3 did not help, since the late registers are not
padded. c3 and c4 were stopped after the tree stage.

5. Judgement
============

From release 1.0's global route to its routed sign-off, full-load cell
power fell from 11.319 to 11.076 mW. Scaled the same way, c1 gives about
10.04 mW and c2 about 9.9 mW, against the 1.1 target of 9.97 mW, so the
target is not assured by either. c1's tree is kept, and went into the
candidate build of r21. Branch buffers in BUFx6f and chain buffers on
long wires in BUFx4f save about 0.12 mW at the tree stage (c2), and need
the chain ends held to their arrival before they can be used.
