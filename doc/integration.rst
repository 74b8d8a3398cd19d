.. ============================================================================
.. integration.rst -- Polecat-MS datasheet for chip integration
.. ============================================================================

==============================
Polecat-MS integration notes
==============================

Polecat-MS sits between the length decoder and rename in each of the 64
cores. It takes decode groups on its west edge and presents up to six
micro-ops per cycle to rename on its east edge, under credits. The branch
unit's flush and a 32-bit AHB-Lite control port enter on the north edge, and
the scan ports sit on the south edge. The block is one flat hard macro on one
always-on supply, with two asynchronous clocks and full scan. Its ports,
formats and registers are specified in the interface datasheet, and these
notes give what the chip needs around it.

Release 1.1.3 (run r31, runs/r31_release.rst) has the ports, formats,
outline, budgets and flow of release 1.1.2, and mends the decoding of RET,
CALL through RSP and the string forms (interface datasheet, sections 4.2
and 4.3), so it was laid out again. Its headline figures are: setup
+45.6 ps at SS, hold +16.0 ps at FF, port-register skew 30.5 ps at SS,
register clock-pin slew 37.9 ps at TT, static IR drop 1.18% on VDD and
0.94% on VSS at full load, and cell power 10.100 mW at full load (release
notes, section 1). Its hand-off views are those that ``make views`` writes
from run r31's final database. The figures below were not measured again
on runs r30 and r31: insertion delays, the models' read-back tables, spare
cells and power by unit come from run r28, release 1.1.1's build, and
differ on release 1.1.3 by what its new layout changes.

Every figure below comes from run r28, the signed build of release 1.1.1,
unless the text names another run (runs/r28_release.rst). Release 1.1.1
changes the decoding of some instruction forms (interface datasheet,
sections 4.1 to 4.3) and keeps the ports, formats and budgets of release
1.1. Run r28 built the layout by ``make gds`` on a clean clone of commit
e10acc0, whose RTL, constraints and flow are those of release 1.1.1, and
one ``make signoff`` on that build folder then made the views and every
check. The sign-off reads SIGNOFF PASS with 28 checks passed, as does
``signoff run --release`` on the same build (29 passed). Six of the
project's nine scripted steps pass. ``make targets`` passes the starting
utilization (47.71% against 48%) and the setup target of release 1.1
(setup slack 101.0 ps at SS against 25 ps), and fails on two release 1.1
targets, hold slack 0.7 ps at FF in both modes against 10 ps and port
register skew 54.7 ps at SS against 52.9 ps. Full-load cell power,
10.233 mW against 9.97 mW, misses a third (section 9). The clock report
fails because 17 of 2,015 port registers lie more than 30 ps from the
mean at SS. The outline is that
of release 1.1, 206.82 x 130.95 um.

1 Outline and pins
==================

The block is a rectangle of 206.82 x 130.95 um, with its origin at the
south-west corner. The core inside it is 202.50 x 126.63 um, 2.16 um in from
each side. The abstract obstructs every layer from M1 to M9 over the whole
outline, so chip signals route around the block.

The pin groups are listed below as the read-back of the abstract gives them.
Positions run from south to north on the west and east edges and from west
to east on the north and south edges, in um from the block's origin.

=======  ===================================  =====  =========  ===================
Edge     Ports                                Pins   Layers     Position (um)
=======  ===================================  =====  =========  ===================
West     ``dg_valid``, ``dg_ready``           2      M4, M6     126.6 to 126.8
West     Slot 0 fields (``dg_bytes[119:0]``   133    M4, M6     106.2 to 126.5
         and its length, prefix and valid)
West     Slot 5 fields                        133    M4, M6     4.2 to 24.4
East     Lane 0 (``rn_uop[63:0]``,            65     M4, M6     106.8 to 126.8
         ``rn_uop_valid[0]``)
East     Lane 5                               65     M4, M6     5.1 to 25.1
East     ``rn_credit_return[2:0]``            3      M4, M6     4.1 to 4.8
North    AHB-Lite inputs                      80     M5         80.7 to 112.9
North    ``core_clk``, ``core_rst_n``,        4      M5         99.3 to 100.5
         ``fab_clk``, ``fab_rst_n``, between
         ``haddr`` and ``hwdata``
North    AHB-Lite outputs                     34     M5         113.3 to 126.1
North    ``bf_flush``                         1      M5         154.0
South    ``scan_en``                          1      M5         4.1
South    Chains 0 to 7                        16     M5         6.6 to 44.1
South    Chains 8 to 15                       16     M5         145.9 to 202.7
=======  ===================================  =====  =========  ===================

Slots 1 to 4 and lanes 1 to 4 lie in order between the rows shown, about
20.4 um apart. Each slot's fields and each lane's micro-op are grouped
together, so the length decoder's and rename's pins should follow the same
order. On the south edge each chain's ``scan_in`` and ``scan_out`` stand
side by side. The block has 1,345 signal pins, and every one is a port of the
hand-off netlist.

2 Supply and bumps
==================

The block has one always-on supply, with no power switch, retention or power
intent file. Its supply pins are M9 straps 4 um wide that run the height of
the core, VSS straps starting at x = 2.16 + 10k um and VDD straps at
x = 7.16 + 10k um. M8 and M9 carry only supply.

The block is fed from bumps on a 50 um grid directly above it, alternating
VDD and VSS. The drop analysis and the sign-off IR check assume the twelve
bump positions below, in um from the block's origin, so that a VDD and VSS
pair stands side by side over the queue cluster. The chip's bump grid must be
aligned to them, with the block placed unrotated.

==========  ====================================================================
Rail        Bump centres (um)
==========  ====================================================================
VDD         (49.307, 65.456), (99.307, 15.456), (99.307, 115.456),
            (149.307, 65.456), (199.307, 15.456), (199.307, 115.456)
VSS         (49.307, 15.456), (49.307, 115.456), (99.307, 65.456),
            (149.307, 15.456), (149.307, 115.456), (199.307, 65.456)
==========  ====================================================================

Each bump is taken as a 16 um pad that feeds the M9 straps of its rail where
they cross the M8 straps under it, which gives 48 feed points in all.
``make bumps`` derives the positions from the queue macros of the
floorplan and writes the feed points into the sign-off configuration. The
floorplan-stage estimate of this grid (``make drop``), with its currents
scaled to the full-load power that the sign-off recorded (54.6 mW),
reads 1.00% on VDD and 1.02% on VSS at these bumps, and the routed
sign-off check 1.22% and 0.97% (section 9). Shifted by 25 um in x and y,
the grid would give the block four bumps a rail, and the same estimate
then reads 1.40% on VDD and 1.39% on VSS (``make targets``).

The block's static drop limit is 2.4% at full-load power (3% at 1.25 times
that power), counted from its bumps down. Drop above the bumps adds to it and
belongs to the chip's share.

3 Clocks
========

The block has the two clocks below. They are asynchronous to each other, and
every crossing is synchronised inside the block, so no phase or frequency
relation is needed between them apart from the minimum reset width of
section 5. ``fab_clk`` may be stopped while no control-port transfer is in
progress, because decode, flush and the rename port do not use it.

============  ============  ============  ===================  ======
Port          ``func``      ``shift``     Setup uncertainty    Hold
============  ============  ============  ===================  ======
``core_clk``  850 MHz       100 MHz       35 ps, shift 300 ps  8 ps
``fab_clk``   500 MHz       100 MHz       60 ps, shift 300 ps  8 ps
============  ============  ============  ===================  ======

The insertion delay from each clock pin to the block's registers is listed
below, from flat timing of the hand-off netlist with its SPEF in a session
of one corner, with the block's 5% derates and no driving cell on the clock
ports (``make views-check``). Clock gates and macros are left out, and each
register counts midway between its early and late arrival, except in the
first and last columns. The port budgets of section 4 count from the mean.

============  ======  ==========  =========  =========  =========  ==========
Clock         Corner  Early min   Mid min    Mean       Mid max    Late max
============  ======  ==========  =========  =========  =========  ==========
``core_clk``  SS      250.2       271.7      323.4      378.2      407.0
``core_clk``  TT      188.4       203.6      243.0      282.7      304.4
``core_clk``  FF      154.0       165.9      198.0      233.4      250.7
``fab_clk``   SS      80.5        87.6       97.0       101.9      110.4
``fab_clk``   TT      60.4        65.5       72.3       76.4       82.4
``fab_clk``   FF      49.1        53.0       58.6       62.1       66.8
============  ======  ==========  =========  =========  =========  ==========

All figures are in ps, over 4,680 ``core_clk`` and 86 ``fab_clk``
registers. The timing models state the spread with the derates as their
clock tree paths (``core_clk`` 250.2 to 427.7 ps at SS and 154.0 to
250.7 ps at FF, ``fab_clk`` 80.5 to 110.4 ps and 49.1 to 66.8 ps). These
match the early minimum and late maximum of the flat timing, except the
latest ``core_clk`` path, which lies above the latest register by 20.7 ps
at SS and 7.9 ps at TT. It ends at the clock pin of a macro or clock
gate, which the table leaves out, and the read-back of run r28 does not
name it. A chip
tree that takes the block as one sink should balance it to the mean, because
the port budgets of the neighbours are counted from there.

The block's own constraints drive every input, the clock ports included,
from a ``BUFx2_ASAP7_75t_R``. The clock report (``make clock-report``),
which times the final database with that driving cell on ``core_clk``,
gives a mean of 359.5 ps at SS instead of 323.4 ps and 212.7 ps at FF
instead of 198.0 ps. The separate OpenSTA check of the hand-off netlist
with that driving cell was not repeated on run r28. The chip's own tree
buffer takes the place of that driving cell, so its delay belongs to the
chip's tree and the table above leaves it out.

4 Port timing
=============

4.1 Budgets
-----------

The outside budgets of the interface are listed below. Each counts from the
block's mean register arrival of section 3, which is the clock at the
block's pin delayed by the mean. The minimum outside delay is 0 on every
port, so hold at the port registers is met inside the block.

==============================================  =========  ============  ============
Ports                                           Clock      Input (ps)    Output (ps)
==============================================  =========  ============  ============
``dg_valid``, ``dg_inst_valid``, ``dg_bytes``,  core       530
``dg_length``, ``dg_prefix``
``dg_ready``                                    core                     530
``rn_uop_valid``, ``rn_uop``                    core                     590
``rn_credit_return``                            core       590
``bf_flush``                                    core       650
AHB-Lite                                        fabric     800           800
``scan_en``, chains 0 to 14                     core       530           590
Chain 15                                        fabric     530           590
==============================================  =========  ============  ============

In ``shift`` every port has 3,000 ps outside. The block expects each input to
be driven at least as strongly as a ``BUFx2_ASAP7_75t_R`` and each output to
see at most 4 fF.

4.2 Timing models
-----------------

Each corner has two Liberty models of the ``func`` mode, a late model for
setup (``polecat_ms_slow_late.lib``, ``polecat_ms_typical_late.lib`` and
``polecat_ms_fast_late.lib``) and an early model for hold
(``polecat_ms_slow_early.lib``, ``polecat_ms_typical_early.lib`` and
``polecat_ms_fast_early.lib``). Both hold the same cell and pins, a setup
and a hold constraint for every input, one clock-to-output arc for every
output, and the earliest and latest clock tree path of each clock. Every
delay in them carries the block's derates: 5% on cells and wires and 10% on
the macros, early on the minimum delays and late on the maximum delays.
The models were written without driving cells on the ports, so the chip's
own drivers add their delay once.

Both models start from the model that OpenSTA's ``write_timing_model``
writes with the block's derates, and keep its cell, pins and clock tree
paths. The writer gives each output one clock-to-output arc, and its
tables of that arc fall below the flat timing above about 4 fF (see below).
The delay and transition tables of every clock-to-output arc are therefore
measured again on the flat netlist with its SPEF and the ``func`` SDC, at
each load of the tables. The late model takes the latest arrival and the
largest transition at the output with the late derate, and the early model
the earliest arrival and the smallest transition with the early derate.
Each output is timed with its own pin capacitance less than that load,
because a chip's timer adds the pin capacitance to the load that it looks
up.

Between two table points a chip's timer follows the straight line, so each
table is also measured at the midpoint of every segment. Where the flat
figure at a midpoint lies above the line, both points of the late table are
raised by the difference, and where it lies below, both points of the early
table are lowered by it. On run r28's views the late delays were raised by
up to 1.97 ps and the early delays lowered by up to 3.54 ps.

The late model's checks and latest arcs are therefore no smaller than the
block's own flat timing with the same derates. Its clock to output is later
than the earliest change at the port by up to 257.3 ps at SS, 179.4 ps at
TT and 138.9 ps at FF on the views below, on ``rn_uop_valid``, whose latest
path starts at the core reset synchroniser and passes the reset gate while
the lane valid registers switch earlier. Hold on a path that starts at one
of the block's outputs must therefore use the early model.

A chip's timer reads the late model for maximum delays and the early model
for minimum delays, in OpenSTA for example at SS:

.. code-block:: tcl

   read_liberty -max polecat_ms_slow_late.lib
   read_liberty -min polecat_ms_slow_early.lib

On run r25's views, with the block alone in a wrapper and 4 fF on its
outputs, this gave 366.1 ps as the earliest clock to output of
``rn_uop_valid`` at SS, the early model's own figure, and 627.2 ps as the
latest, the late model's own. This session was not repeated on run r28's
views.

The writer's own clock-to-output tables lie close to the flat timing only
up to about the 4 fF that the block allows on its outputs. At larger loads
they lie below it, most likely because the writer's load sweep, like any
later ``set_load`` in OpenSTA, keeps each output net's reduced parasitics
from the first load that it times. The read-back of run r21's views, with
the writer's models in place of the late models, gave the largest
shortfalls below, in ps, over all outputs and both edges. This comparison
was not repeated on run r28's views, whose measured late tables lie above
the writer's by up to 28.7 ps in delay and 67.7 ps in transition at SS.

=========  =======  =======  =======  =======  =======  =======
Load (fF)  SS       SS       TT       TT       FF       FF
           delay    slew     delay    slew     delay    slew
=========  =======  =======  =======  =======  =======  =======
5.76       0.2      2.3      0.0      1.9      0.0      1.6
23.04      4.6      13.1     3.4      10.5     2.9      8.3
46.08      11.0     27.7     8.4      21.9     7.1      17.6
92.16      27.8     66.9     22.4     54.2     19.6     45.5
=========  =======  =======  =======  =======  =======  =======

The measured tables of both models lie no more than 0.001 ps on the unsafe
side of the flat timing at any corner, checked at every table point and
midpoint from 1.44 to 92.16 fF (section 10). The midpoint correction makes
them pessimistic between points, the late delays by up to 3.9 ps and the
early delays by up to 3.5 ps, both on ``rn_uop[68]`` between 46 and 92 fF.

The writer gives each input check a single value, timed from an ideal
edge at the input. In both models the setup and hold constraint of every
input is instead a table of the transition at the input pin, at 5, 10, 20,
40 and 80 ps, the kit's own slew points, and the two models hold the same
tables. Each entry is measured on the flat netlist with its SPEF and the
``func`` SDC, with that transition at every data input, as the worst check
over the pin's registers. Setup takes late data against an early capture
clock and hold early data against a late one, as the derates give them.
The reset inputs carry their recovery checks in the same way. Each table is
also measured at the midpoint of every segment, and both points of a
segment are raised where the midpoint lies above the line, by up to
0.06 ps on the views of run r28. On those views the setup constraints at
80 ps lie up to 31.0 ps above the writer's single values at SS, 30.1 ps at
TT and 27.7 ps at FF, and the hold constraints up to 28.1, 27.2 and
25.1 ps below them. Beyond 80 ps a chip's timer extrapolates the tables,
and the read-back does not judge them there.

The figures hold with propagated clocks. With ideal clocks OpenSTA takes
the model's clock tree path out of every arc, as it clocks the registers
inside at the pin's edge (on the late model of run r25, ``rn_uop[0]``
then reads 70.0 ps at SS instead of 446.4 ps, a probe not repeated on
run r28).

The read-back (``make views-check``) gives the checks and latest arcs
below, in ps against the clock pin's edge, each beside the block's own flat
timing of the same paths (the hand-off netlist with its SPEF and the
``func`` SDC, with the block's derates, one corner in each session). Each
figure is the worst of its port group, and the clock to output is read at
4 fF. The views were written from run r28's final database by the views
steps of release 1.1.1.

======================  =======  ==================  =======  =======  =======  =======  =======  =======
Ports                   Clock    Arc                 SS       SS       TT       TT       FF       FF
                                                     model    flat     model    flat     model    flat
======================  =======  ==================  =======  =======  =======  =======  =======  =======
Decode group inputs     core     setup               111.1    111.1    40.2     40.2     28.5     28.5
Decode group inputs     core     hold                239.4    239.4    187.0    187.0    158.7    158.7
``rn_credit_return``    core     setup               -46.6    -46.6    -65.2    -65.2    -73.3    -73.3
``rn_credit_return``    core     hold                185.0    185.0    153.3    153.3    134.9    134.9
``bf_flush``            core     setup               23.6     23.6     -6.4     -6.4     -22.3    -22.3
``bf_flush``            core     hold                200.4    200.4    163.8    163.8    145.8    145.8
AHB-Lite inputs         fabric   setup               318.6    318.6    198.8    198.8    134.7    134.7
AHB-Lite inputs         fabric   hold                21.9     21.9     21.8     21.8     21.9     22.0
``scan_in[14:0]``       core     setup               -29.1    -29.1    -51.7    -51.7    -60.1    -60.1
``scan_in[14:0]``       core     hold                277.8    277.8    207.7    207.7    173.6    173.6
``scan_in[15]``         fabric   setup               107.8    107.9    79.5     79.5     62.6     62.6
``scan_in[15]``         fabric   hold                -40.0    -40.0    -31.1    -31.1    -22.9    -22.9
``dg_ready``            core     latest output       628.2    628.2    451.5    451.5    350.2    350.2
``rn_uop_valid``        core     latest output       754.1    754.1    542.5    542.5    424.2    424.2
``rn_uop``              core     latest output       560.0    560.0    399.3    399.3    309.0    309.0
AHB-Lite outputs        fabric   latest output       422.8    422.8    285.5    285.5    208.7    208.7
``scan_out[14:0]``      core     latest output       674.2    674.2    484.7    484.7    381.2    381.2
``scan_out[15]``        fabric   latest output       451.3    451.3    310.2    310.2    231.2    231.2
``core_clk``            core     latest insertion    427.7    407.0    312.4    304.4    250.7    250.7
``fab_clk``             fabric   latest insertion    110.4    110.4    82.4     82.4     66.8     66.8
======================  =======  ==================  =======  =======  =======  =======  =======  =======

No row lies on the unsafe side of the flat timing by 0.1 ps or more, and no
model arc is later than the flat timing by more than 0.5 ps, except the
latest insertion of ``core_clk`` at SS and TT, which counts a clock pin
that the flat table leaves out, as section 3 describes.

The read-back of the early models gives the early arcs below beside the
flat timing, read and timed in the same way. Their hold constraints are the
late model's and lie within 0.01 ps of the flat timing at every corner.

======================  =======  ==================  =======  =======  =======  =======  =======  =======
Ports                   Clock    Arc                 SS       SS       TT       TT       FF       FF
                                                     model    flat     model    flat     model    flat
======================  =======  ==================  =======  =======  =======  =======  =======  =======
``dg_ready``            core     earliest output     518.5    518.5    377.6    377.6    294.4    294.4
``rn_uop_valid``        core     earliest output     425.4    425.4    312.1    312.1    248.3    248.3
``rn_uop``              core     earliest output     400.8    400.8    293.1    293.1    232.0    232.0
AHB-Lite outputs        fabric   earliest output     200.8    200.8    143.5    143.5    110.0    110.0
``scan_out[14:0]``      core     earliest output     425.8    425.8    310.9    310.9    245.1    245.1
``scan_out[15]``        fabric   earliest output     377.9    377.9    267.5    267.5    202.7    202.7
``core_clk``            core     earliest insertion  250.2    250.2    188.4    188.4    153.9    153.9
``fab_clk``             fabric   earliest insertion  80.5     80.5     60.4     60.4     49.1     49.1
======================  =======  ==================  =======  =======  =======  =======  =======  =======

No early arc of the table lies later than the flat timing (model less flat
from -0.02 to 0.00 ps).

The read-back also judges the setup and hold constraint of every input in
both models at nine transitions, the five table points and the four
midpoints, timed from 80 ps down to 5 ps. At each point the model's
constraint, as OpenSTA looks it up, stands beside the flat check with the
same transition at every data input, and the point fails where the model
lies more than 2 ps below the flat check. The results on the views of run
r28 are listed below. Each model has 31,356 points at each corner.

======  ========  ================  ===============================
Corner  Model     Points over 2 ps  Most unsafe, flat less model
======  ========  ================  ===============================
SS      late      0                 0.001 ps
SS      early     0                 0.001 ps
TT      late      0                 0.001 ps
TT      early     0                 0.001 ps
FF      late      0                 0.001 ps
FF      early     0                 0.001 ps
======  ========  ================  ===============================

The 0.001 ps is the rounding of the read-back's tables. Below 5 ps a timer
extrapolates the tables, and at the ideal edge of the checks tabled above
these models lie within 0.02 ps of the flat figures at every corner. The
most unsafe of them is 0.02 ps below the flat figure, on the setup of
``scan_in[15]`` at SS.

5 Resets
========

``core_rst_n`` resets the core clock domain and ``fab_rst_n`` the fabric
clock domain. Both are active low and may be asserted at any time,
asynchronously to both clocks, and each may be asserted alone. Each reset
must be held asserted for at least four cycles of ``fab_clk`` and four
cycles of ``core_clk``, with both clocks running, so that both ends of the
control-port handshake see it. The block releases each reset on its own
clock.

The effect of each reset alone at the ports is listed below (interface
datasheet, section 7).

.. list-table:: Each reset alone
   :header-rows: 1
   :widths: 22 42 36

   * - Ports
     - ``core_rst_n`` low
     - ``fab_rst_n`` low
   * - ``dg_ready``
     - Low from the moment the reset falls, with or without a clock. After
       the release it stays low until software sets ``CTRL.decode_enable``
     - Unaffected
   * - ``rn_uop_valid``
     - Low from the moment the reset falls. Every stage, the queue and any
       flow are emptied
     - Unaffected
   * - ``rn_credit_return``
     - Ignored up to and including the second ``core_clk`` edge after the
       release. The count then restarts at 48
     - Counted as usual
   * - ``hreadyout``, ``hresp``
     - An access to a register ends with ERROR, including one already
       waiting when the reset asserts, from at most four ``fab_clk`` cycles
       after the reset falls to four to six cycles after it rises
     - Low, and OKAY, from the moment the reset falls. ``hreadyout`` rises
       at the third ``fab_clk`` edge after the release
   * - Registers and store
     - ``CTRL``, ``STORE_ADDR``, the holding register and the BIST
       registers cleared, credit count 48, patch table invalid. The store
       contents are kept
     - Registers kept, decode goes on. A transfer in its data phase is
       abandoned and takes effect at most once

AHB-Lite expects a slave to drive ``hreadyout`` high in reset. This block
drives it low while its copy of the fabric reset is asserted, so that no
transfer is taken while the logic behind the port is in reset. The
interconnect must hold ``hready`` low while ``hreadyout`` is low, so that no
transfer to the block completes before the third ``fab_clk`` edge after
``fab_rst_n`` rises. After a core reset, software must write the patch table
again and set ``CTRL.decode_enable``. At power-up the store must first be
loaded over the control port.

6 Rename credits and flush
==========================

Rename takes every presented micro-op in the cycle in which it is presented,
since credits are the block's only back-pressure. The block holds 48 credits
after a core reset, uses one for each micro-op presented and regains
``rn_credit_return`` (0 to 6) in each cycle. Rename must have room for 48
micro-ops, return at most one credit for each micro-op presented and at most
six in a cycle, and return no credit after a core reset for micro-ops
presented before it. Micro-ops are presented in program order from lane 0,
with the valid lanes contiguous (interface datasheet, section 6).

``bf_flush`` is captured at edge F, and every edge at which it is high is a
flush of its own, so the branch unit must raise it for one cycle. At edge
F+1 every stage and the queue are emptied and any flow is cancelled.
Groups accepted up to and including edge F+1 are discarded, and the length
decoder must send the redirected stream so that it is accepted from edge
F+2. ``rn_uop_valid`` is low in the cycle after edge F+1. Micro-ops
presented before edge F+1 count as sent, so rename returns their credits as
usual, and a credit return in the flush cycle is counted (interface
datasheet, section 8.3). A flush has no effect on BIST or on a store access.

7 Control port and BIST
=======================

The control port is an AHB-Lite slave on ``fab_clk`` with its registers on
``core_clk``, so each access holds ``hreadyout`` low until its answer
returns across the handshake. Only 32-bit accesses to word-aligned addresses
of the map are served, ``haddr[11:0]`` is decoded, and any other access
ends with a two-cycle ERROR. ``hburst``, ``hprot``, ``hmastlock``,
``htrans[0]`` and ``haddr[31:12]`` are not read. The store is loaded with one
write of ``STORE_ADDR`` and then ``STORE_LO``, ``STORE_HI`` and
``STORE_CMD`` = 1 for each line, since the address advances with each
command.

BIST tests all 14 macros with March C- and two data backgrounds. It is run by
the register sequence below, with the offsets of the interface datasheet,
section 9.2.

=====  ==============================  ===========================================================
Step   Access                          Expected
=====  ==============================  ===========================================================
1      Write ``CTRL`` = 0              Decode disabled. Then read ``STATUS`` until ``empty`` (bit 0)
                                       is 1
2      Write ``BIST_CTRL`` = 1         OKAY. ERROR if decode is enabled, the block is not empty or
                                       BIST runs
3      Read ``BIST_CTRL``              Bit 0 (busy) is 1. ``STATUS.bist_busy`` reads 1
4      Read ``BIST_CTRL`` until        11,523 ``core_clk`` cycles (13.6 us at 850 MHz)
       bit 0 is 0
5      Read ``BIST_CTRL``              Bits 2:0 = 110b (pass, done, not busy). ``STATUS[3:1]``
                                       = 110b
6      Read ``BIST_FAIL``              0. Bit k set for store macro k (bits 7:0) or queue bank k-8
                                       (bits 13:8), held until the next start or a core reset
7      Load the store, write the       Each line as above. BIST leaves the store contents undefined
       patch table
8      Write ``CTRL`` = 1              ``dg_ready`` rises and decode resumes
=====  ==============================  ===========================================================

While BIST runs, a write that sets ``CTRL.decode_enable``, a second start, a
``STORE_CMD`` write that sets bit 0 or 1 and a ``PATCH`` write end with
ERROR and change nothing, and ``dg_ready`` stays low. The testbench's BIST
run issues this sequence from reset, including those refusals. In the sign-off of run r28 it passed on
the final netlist from all four starting states, reading ``BIST_CTRL`` =
``0x6``. A stuck data bit planted in the RTL of queue bank 3 failed it
with ``BIST_FAIL`` = ``0x800`` in the same sign-off (``faults`` check).
A test takes 2 x (2 x 256 + 64) x 10
operations plus 3 cycles to drain the last compare.

8 Scan
======

The block has 16 scan chains, stitched by location, that hold every
flip-flop except the 16 stages of the six synchronisers. The chains of the
hand-off netlist are listed below.

=============================  ============  =======  ====================
Chains                         Clock         Length   ``scan_out``
=============================  ============  =======  ====================
0, 1, 3, 5, 7, 9, 11, 13       ``core_clk``  311      ``scan_in`` inverted
2, 4, 6, 8, 10, 12, 14         ``core_clk``  312      ``scan_in``
15                             ``fab_clk``   78       ``scan_in``
=============================  ============  =======  ====================

The chains hold 4,750 flip-flops. ``scan_out`` is the last flip-flop's QN
through a buffer, and each ASAP7 scan flip-flop inverts, so a chain of odd
length returns its input inverted.

In shift, as simulated, ``scan_en`` is 1, both resets are released and
both clock ports are driven together at 100 MHz. ``scan_en`` opens every
clock gate through its test enable and forces every macro enable and write
enable low, so the arrays are neither read nor written. Every port then has 3,000 ps of
input and output delay and the setup uncertainty is 300 ps (the ``shift``
SDC of the hand-off). In ``func``, ``scan_en`` must be held at 0, and the
``func`` SDC and the timing models hold it there by case analysis. The scan
shift simulation (``make scan-shift``) passed on the routed hand-off
netlist of run r28 through all 16 chains (20 of 20 checks), with all 14
macros clocked and no macro enable high or unknown in 632 shift cycles.

9 Power and IR drop
===================

The figures of this section come from ``make power`` on the signed database
of run r28, with the activity of the bench's full-load, simple-only and idle
runs on the final netlist, at TT (0.70 V, 25 C) as the sign-off's ``power``
check takes it. Every figure marked * is an estimate: the macros have
typical-only views, and each store macro is charged 1.5 mW and each queue
macro 1.8 mW on top of its Liberty power, as the specification gives.

In ``make signoff`` the report of ``make power`` failed to read the
full-load power of one instance (``u_queue/_09159_``, whose internal power
the sign-off lists as -1.9e-28 W). The figures below come from the same
report run again with the reader of commit 29a8d59 on the same sign-off
power runs (runs/r28_release.rst).

=====================  ===========  =============  ========  ==========================================
Power (mW)             Full load    Simple-only    Idle      Activity
=====================  ===========  =============  ========  ==========================================
Total *                54.590       36.850         25.565
Standard cells         10.233       12.246         0.960     Full load: decoders and sequencer busy in
                                                             turn, queue written and read every cycle
Of which clock tree    2.168        2.437          0.597     Simple-only: simple instructions at full
                                                             rate, no store macro enabled
Macros *               44.358       24.605         24.605    Idle: no input, queue drained, control
                                                             port quiet
Store, 8 macros *      17.814       13.031         13.031
Queue, 6 macros *      26.543       11.573         11.573
=====================  ===========  =============  ========  ==========================================

By unit, cells only unless marked:

==========================  ===========  =============  ========
Unit (mW)                   Full load    Simple-only    Idle
==========================  ===========  =============  ========
``u_input``                 0.784        1.727          0.029
``u_steer``                 1.402        3.315          0.092
Simple decoders             0.284        0.972          0.002
``u_complex``               0.121        0.002          0.001
``u_sequencer``             0.552        0.039          0.039
``u_store``                 0.188        0.015          0.015
``u_merge``                 1.029        1.039          0.013
``u_queue``                 2.984        1.414          0.061
``u_control``               0.085        0.084          0.083
``u_bist``                  0.079        0.063          0.063
Root clock gates            0.012        0.009          0.002
Top-level clock buffers     1.699        2.070          0.552
Other top-level cells       1.013        1.498          0.008
Queue macros *              26.543       11.573         11.573
Store macros *              17.814       13.031         13.031
==========================  ===========  =============  ========

Idle cell power, clock tree included, is 9.4% of the full-load cell power
(0.960 against 10.233 mW, limit 15%). The sequencer and expanders draw 7.1%
of their full-load power in the simple-only run (0.039 against 0.552 mW,
limit 10%; 5.7% with their clock tree). The store enables on average 2.037
macros per cycle at full load and none in the other two runs, and at most
four at any edge in each of the bench's eleven runs on the final netlist.
In simple-only and idle the macros' figures are their leakage and the
adder alone, so they dominate the totals.

Static IR drop, from the sign-off's ``ir`` check at full load and at 1.25
times full load, with the bumps of section 2:

======  ==================  ==================  ================================================
Rail    Full load           1.25 times          Worst point
======  ==================  ==================  ================================================
VDD     1.217% (8.52 mV)    1.521% (10.64 mV)   queue bank 4 macro (186.0, 65.4)
VSS     0.974% (6.82 mV)    1.217% (8.52 mV)    queue bank 1 macro (162.6, 65.4)
Limit   2.4%                3.0%
======  ==================  ==================  ================================================

The figures rest on the estimated power above (*). The drop is counted from
the bumps down, with the 48 feed points that ``make bumps`` writes (16 on
VDD and 32 on VSS). In block coordinates they lie on the M9 straps of each
rail under its bumps: VDD at x = 49.16, 99.16, 149.16 and 199.16 um, VSS at
x = 44.16, 54.16, 94.16, 104.16, 144.16, 154.16, 194.16 and 204.16 um, at
y = 10.16 to 22.16 um, 58.16 to 73.16 um and 109.16 to 121.16 um as the
bumps of section 2 cover them (``signoff/polecat_ms_bumps.toml`` lists
every point).

10 Hand-off views
=================

The views are built from ``build/pnr/final.odb`` into ``build/views`` (or
``VIEWS_DIR``) by the commands below, each in an OpenROAD session of its
own. ``make views`` builds them all.

.. list-table:: Hand-off views
   :header-rows: 1
   :widths: 12 24 36 28

   * - View
     - File
     - Content
     - Command
   * - GDS
     - ``polecat_ms.gds``
     - Routed layout, macros as empty cells
     - ``make gds``, copied by ``make views``
   * - LEF abstract
     - ``polecat_ms.lef``
     - Outline, pins, M9 supply straps, obstructions on M1 to M9
     - ``make build/views/polecat_ms.lef``
   * - Netlist
     - ``polecat_ms.v``
     - Routed netlist with scan, without taps and fill
     - ``make build/views/polecat_ms.v``
   * - SPEF
     - ``polecat_ms_slow.spef``, ``polecat_ms_typical.spef``,
       ``polecat_ms_fast.spef``
     - Extracted parasitics. The kit has one rule set, so the three files
       are the same
     - ``make build/views/polecat_ms_slow.spef``, and likewise for each
       corner
   * - SDC
     - ``polecat_ms_func.sdc``, ``polecat_ms_shift.sdc``
     - Each mode's constraints on the hand-off netlist, port budgets at the
       register nearest the mean arrival, no driving cells
     - ``make build/views/polecat_ms_func.sdc``, and likewise for ``shift``
   * - Liberty, late
     - ``polecat_ms_slow_late.lib``, ``polecat_ms_typical_late.lib``,
       ``polecat_ms_fast_late.lib``
     - Late timing model of the ``func`` mode with the block's derates at
       SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C)
     - ``make build/views/polecat_ms_slow_late.lib``, and likewise for
       each corner
   * - Liberty, early
     - ``polecat_ms_slow_early.lib``, ``polecat_ms_typical_early.lib``,
       ``polecat_ms_fast_early.lib``
     - Early timing model of the ``func`` mode, the late model with its
       clock to output from the earliest path, at the same corners. Each
       corner's two models are built together
     - ``make build/views/polecat_ms_slow_early.lib``, and likewise for
       each corner

Each timing model is written in a session with only its own corner loaded,
because with several corners the fast model takes the slow clock-to-output.
The SDC of each mode is written after the slow corner's SPEF is read, so
that its port budgets refer to the register nearest the mean arrival on
extracted wires, and without ``set_driving_cell``, because a driving cell
would be counted into every arc of the models.

OpenSTA's ``write_timing_model`` leaves ``set_timing_derate`` out of every
arc but keeps annotated delays. A session before the writer's writes the
corner's delays as SDF. The writer's session scales each minimum by the
early derate and each maximum by the late derate that the ``func`` SDC
gives, reads them back and writes the model to
``logs/polecat_ms_CORNER_template.lib``, which is the template of both
hand-off models. Four details of OpenSTA shape this step:

- The SDF reader misses instances whose names hold escaped characters,
  which every name of the flattened hierarchy does. Both sessions rename
  the instances by their database id, since the model keeps no instance
  names.
- The reader rejects the conditions of many conditional arcs (STA-0191)
  and leaves those arcs at the unconditional delay. Each pair of pins
  therefore gets one delay spanning all its conditions, which is what the
  timer takes without constants.
- An annotated driver of an output port is counted into the port arc a
  second time. The drivers keep their computed delay, and their late
  derate is added to the net to the port.
- A delay computed at the constraints' 4 fF before the writer runs stays
  in every port arc on top of the writer's own load sweep, so the model's
  session computes nothing before it.

Timing checks are not annotated, because annotated values no longer
follow the slews of each check, and the derates do not apply to checks.

Both models of each corner are then written by ``flow/model_tables.tcl``
in one session, which copies the template twice with new tables for the
clock-to-output arcs and the input checks (section 4.2). The session reads the database with
the corner's SPEF and the ``func`` SDC, whose derates the timer applies
itself, and times the latest and the earliest path to every output at each
load of the tables and at the midpoint between each pair. OpenSTA keeps
each output net's reduced parasitics from the first load that it times, so
a later ``set_load`` alone gives neither the delay nor the slew of a fresh
session. The step therefore writes the SPEF of the 441 output nets to a
file of its own in ``logs/`` and reads it again at every load, which takes
less than a second, against 12 s for the whole SPEF. The input checks are
timed with one query for each input and edge at each of the nine
transitions, because a query from all inputs at once loses the worst paths
of some AHB-Lite inputs. This takes most of the session's time.

``make views-check`` reads every view back. It reads the GDS in KLayout and
the LEF in OpenROAD and checks the outline, the pin edges and the supply
pins against the netlist's ports, reads each Liberty model in OpenSTA, and
times the netlist with each corner's SPEF and the ``func`` SDC (the
``shift`` SDC at SS) to print the tables of section 4.2. For each corner it
then judges the late model's checks and late arcs (setup, hold, latest
clock to output and latest insertion), which must not lie below the flat
timing, and the early model's hold checks, which must not lie below it,
and early arcs (earliest clock to output and earliest insertion), which
must not lie above it. It also requires the early model to have exactly
the late model's pins and arcs, and judges the setup and hold constraint of
every input in both models at nine input transitions (section 4.2).

The clock to output is judged again at 13 loads, the seven table points
from 1.44 to 92.16 fF and the six midpoints between them, each less the
output's pin capacitance. At each load, every output's delay and
transition for both edges must be no earlier and no smaller in the late
model than the latest change in the flat timing, and no later and no larger
in the early model than the earliest. The flat session reads the output
nets' SPEF again after each ``set_load``, for the reason given above. The
read-back fails on a missing or unreadable view, a missing report section,
a difference in pins or arcs, or a row or load point more than 2 ps on the
unsafe side.

On run r28, the rules of ``make views`` built every view from the final
database, both timing models of each corner with their constraint tables
in one session of ``flow/model_tables.tcl``. The views step of ``make
signoff`` took 48.7 min, part of it beside the sign-off and power steps.
By the times of their files the model sessions took 18.1 min at SS,
12.3 min at TT and 12.2 min at FF, one after another, and their memory was
not recorded. A model session without the constraint tables took about
1 min a corner on run r25. ``make views-check`` then passed all 19 of its
checks in 13.9 min, with the three corners side by side. Every view was present and read, the
outline read 206.820 x 130.950 um in the GDS and the LEF, and the LEF gave
the 1,345 signal pins of section 1, each a port of the netlist. No row of
the 4 fF tables and no load point lay more than 0.02 ps on the unsafe side
at any corner.

The comparisons with other models were not repeated on run r28. On the
release 1.0 layout rebuilt from commit 41ca48a, the release 1.0 models,
written without derates, were read back in place of the late models, and
the late side then failed at every corner with all 20 of its rows over
2 ps, by up to 39.4 ps at SS, 29.1 ps at TT and 23.3 ps at FF
(``rn_uop_valid`` clock to output). On run r21's views, with the writer's
models in place of the late models, the read-back failed the late side at
every corner. Over 2 ps lay 11,920 of the 22,932 delay and transition
points at SS, 11,236 at TT and 10,108 at FF, with the shortfalls of
section 4.2. In run r21 the model step took 70.6 to 71.0 s a corner, with
the three corners side by side on a shared machine and 1.4 GB of memory
each.

On run r23's final database, and not on run r28's, the SS sessions of the
read-back were also run on three bad models:

- Run r23's own models fail the model session, because their 3,484
  setup and hold constraints are single values.
- Those single values written as tables of one value fail 13,504 of the
  31,356 points of each model, by up to 7.76 ps at 20 ps and 30.95 ps at
  80 ps (setup of ``dg_bytes[347]``, rising).
- A late model with the rising setup table of ``bf_flush`` lowered by 3 ps
  fails all nine points of that table by 3.00 ps, and its 4 fF row by
  3.0 ps. An early model with the falling hold table of ``dg_bytes[5]``
  lowered by 3 ps fails all nine points of that table.

11 Spare cells
==============

Spare cells are placed so that a functional fix after tape-out can be made
in metal alone. The placement stage adds 40 groups of 12 cells, 480 cells
in all, which is 1% of the block's planned 48,000 cells. Each group serves
the unit whose cells surround it. The groups are shared out between the
units by cell count, and each unit is cut into slices of equal cell count,
west to east and then south to north, with one group at the centre of mass
of each slice. Every cell of a group lies at least 1.5 um from every
macro, which is the halo and one micron more. On run r28 the nearest spare
cell (``spare_queue_3_ao22``) lies 2.094 um from a macro, which ``make
targets`` checks (``spare_clearance``).

Every group holds the cells listed below, all in the regular threshold for
low leakage. The kit has no 2:1 mux, so an AO22 with one of the group's
inverters on the select takes its place.

========================  ========================  =====
Name                      Cell                      Count
========================  ========================  =====
``inv_0`` to ``inv_2``    ``INVx2_ASAP7_75t_R``     3
``buf_0``, ``buf_1``      ``BUFx2_ASAP7_75t_R``     2
``nand2``                 ``NAND2x1_ASAP7_75t_R``   1
``nor2``                  ``NOR2x1_ASAP7_75t_R``    1
``aoi21``                 ``AOI21x1_ASAP7_75t_R``   1
``oai21``                 ``OAI21x1_ASAP7_75t_R``   1
``ao22``                  ``AO22x1_ASAP7_75t_R``    1
``flop``                  ``DFFHQNx1_ASAP7_75t_R``  1
``tie``                   ``TIELOx1_ASAP7_75t_R``   1
========================  ========================  =====

A cell is named ``spare_UNIT_N_NAME`` (for example
``spare_steer_3_nand2``), where UNIT is the unit's instance name without
its ``u_`` or ``g_`` prefix and N counts the unit's groups from 0. Every
input of the group, the flip-flop's clock and data among them, is held low
by the group's tie on the net ``spare_UNIT_N_low``, and every output is
left open. The flip-flop is a plain one and belongs to no scan chain,
because the chains are stitched before the spares are added. The cells are
legalized with the rest of the placement and then set FIRM, and both the
cells and their tie nets are marked dont_touch, so that the clock tree,
repair and the routed ECO neither move, resize nor remove them.

The groups of each unit are listed below with their centres, as placed in
the place stage of run r28. A group covers about
3 x 1.6 um.

===============  ======  ================================================
Unit             Groups  Centres (um)
===============  ======  ================================================
``u_input``      3       (16.7, 35.1), (16.4, 95.4), (26.2, 69.4)
``u_steer``      11      (29.5, 26.5), (28.8, 65.1), (28.9, 104.1),
                         (35.6, 25.2), (36.0, 65.9), (36.3, 106.1),
                         (41.9, 28.2), (41.7, 73.4), (47.1, 115.3),
                         (70.9, 91.8), (71.0, 119.6)
``g_simple``     2       (83.9, 104.5), (121.1, 106.5)
``u_complex``    2       (97.1, 95.8), (142.1, 92.1)
``u_sequencer``  5       (127.0, 90.0), (126.4, 123.5), (152.3, 21.1),
                         (149.8, 87.1), (175.4, 42.8)
``u_store``      2       (116.3, 44.3), (148.0, 31.9)
``u_control``    1       (110.1, 113.4)
``u_bist``       1       (148.2, 48.7)
``u_merge``      4       (151.9, 67.1), (149.7, 99.0), (176.5, 75.5),
                         (176.9, 103.1)
``u_queue``      9       (172.4, 20.5), (172.4, 41.9), (172.9, 65.7),
                         (190.1, 20.7), (194.6, 55.4), (194.3, 96.4),
                         (200.4, 29.0), (201.6, 63.5), (201.3, 97.3)
===============  ======  ================================================

The place stage prints the same table for every build, and the places
follow the placement, so a later build can differ by a few microns. A fix
that uses a spare must first clear dont_touch on the cell and on its tie
net, since OpenROAD refuses to disconnect a pin of either (ODB-0370,
ODB-0372). The cell then leaves the tie and joins the fix's nets, and its
placement stays FIRM. A spare flip-flop that is used must be given a clock
from the nearest leaf of its domain and is not scanned.
