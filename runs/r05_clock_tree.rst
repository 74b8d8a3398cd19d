.. ============================================================================
.. r05_clock_tree.rst -- clock tree with the macros on the register tree
.. ============================================================================

==================================================
r05 Clock tree with the macros on the register tree
==================================================

The tree is built from the r03 placement with BUFx12 buffers, clock wires
estimated on M5, the five root gates and both input capture gates in one
row under the clock pin, and the macro clock pins taken off before the tree
and put back after it. Four trees were built before one was kept.

In the first tree, every queue macro was clocked about 570 ps after the
registers. The builder saw each macro gate as a sink with nothing below it,
and its latency balancing put a chain of 31 delay buffers ahead of the read
gates of the six queue banks::

    clkbuf_0_read_gclk/Y (BUFx12f_ASAP7_75t_L)                      253.0
    delaybuf_0_core_clk/Y ... delaybuf_30_core_clk/Y                768.9
    u_queue/g_bank[0].u_ram/u_gate_read/gate/GCLK (ICGx1_ASAP7_75t_R) 985.8
    u_queue/g_bank[0].u_ram/u_macro/rclk (fakeregfile_64x64)        988.3

Hold on the queue address pins was missed by 450 ps. The store macro gates,
which the builder hung near the root, were clocked at 143 ps against about
420 ps at the registers, so their enables missed setup by 227 ps, and the
x1 gates took up to 200 ps to drive the 25 fF macro clock pin across the
channel.

The kept tree moves each macro gate into the pin channel beside its macro
and sizes it to a low-threshold x4. After the tree, each gate is hung on the
nearest register leaf of its own clock domain that is clocked within
-40 ps to +20 ps of the mean register arrival, and what fed it before is
swept. The queue write gates, whose merge domain has no register of its
own, keep the builder's chain, shortened until they are clocked no later
than the mean.

The table compares the four trees before timing repair, at SS, with
``scan_en`` held low for setup. The second tree only shortened the chains,
and the third hung the gates on leaves but kept a standard-threshold x4.

===========================  ==========  ==========  ==========  ==========
Figure                       First       Second      Third       Kept
===========================  ==========  ==========  ==========  ==========
Queue macro clocks (ps)      988         475 to 489  360 to 528  335 to 522
Store macro clocks (ps)      489         350 to 489  592 to 644  575 to 621
Mean register arrival (ps)   419         419         431         420
Worst setup (ps)             -227.1      -229.5      -56.2       -78.4
Worst hold (ps)              -449.7      -90.1       -124.0      -97.5
===========================  ==========  ==========  ==========  ==========

Repair of the kept tree met setup (+0.5 ps) and then inserted 8,308 hold
buffers, 4.8% of the cell area, most of them on the decode-group inputs
(held to 0 ps from the mean arrival) and on the store macro inputs, which
are clocked about 190 ps after the mean. The store gates are hung on leaves
at 503 to 543 ps, the nearest ones of the ungated domain. The stage ends as
follows::

    slow  setup    -46.1 ps  tns     -363.2 ps   hold      7.5 ps  tns        0.0 ps
    fast  setup    312.2 ps  tns        0.0 ps   hold    -36.5 ps  tns     -153.2 ps
    core_clk mean insertion at slow: 405.7 ps
    core_clk mean insertion at fast: 228.5 ps

Hold repair stopped at -34.6 ps on ``u_store/g_macro[0].u_ram/u_macro/ce_in``
(RSZ-0064), and cost the setup margin that the repair had just won. The
root gates are clocked at 150 to 188 ps, except the control gate at 366 ps,
and the two input capture gates at 282 and 292 ps, so they do not hang at
one depth: the builder's latency balancing delays each gate by what its
subtree lacks. The port registers ended 15 ps before to 41 ps after the
mean at SS, with 16 always-on registers (the flush, credit and output valid
registers) late behind the chain that the builder put over the ungated
registers. The global route stage takes that chain back where the port
registers allow it.
