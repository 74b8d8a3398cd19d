.. ============================================================================
.. r19_power_breakdown.rst -- power of release 1.0 by unit and tree level
.. ============================================================================

==================================================================
r19 Power of release 1.0 by unit and clock tree level
==================================================================

Release 1.0 (commit 41ca48a) was rebuilt from an empty build folder in a
clone of its own, and its tree and global-route databases were measured
before any change. The rebuild repeats r18: after the global route's repair
it reads setup +25.3 ps at SS, hold +22.2 ps at SS and +17.1 ps at FF,
overflow 0 and 49,176 cells, and the hold repairs wrote "Inserted 3447 hold
buffers" (tree stage) and "Inserted 2396 hold buffers" (global route), as
in r18. Each stage was measured by ``make power-breakdown`` with
``POWER_LAYOUT=7_cts`` (253 s) and ``POWER_LAYOUT=8_groute`` (260 s). The
whole output of each is kept in runs/r19_power_breakdown_7_cts.txt and
runs/r19_power_breakdown_8_groute.txt. The routed database was not
measured in this run.

1. Method
=========

The sign-off ``power`` check extracts routed wires, so on both stages it
stops with::

    error run: extraction found no routed net; see build/power_breakdown/8_groute/idle/parasitics/SS.log

Its activity is written before that point: each bench workload runs on the
stage's own netlist, and toggles are counted over the workload's FIGURE
window. ``tests/power/stage_power.tcl`` computes the power of every
instance of the stage database from that activity. It uses the TT
Liberty of the three threshold flavours and the macros' typical view,
wires estimated from placement on the tree stage and from the global
route on the global-route stage (clock wires on M5, as in the flow), and
the constraints' port drive and load with no clock defined. The macros'
clock-to-output arcs are read as combinational, because otherwise the
power engine drops the activity behind the macros, which was 3.9% of all
pins in a first trial. Every signal pin then takes its activity from the
run (100.00% of 169,910 pins on the tree stage and of 175,232 on the
global route), and the script fails below 95%. The same activity is used
at both stages, so a change can be judged on either one before the
detailed route.

``tests/power/clock_cells.tcl`` walks each clock from its port through
buffers, inverters and clock gates, and gives every cell on the way a
level and a role. The roles are listed below.

=======================  ==============================================
Role                     Cells
=======================  ==============================================
Root buffer              Buffer on the clock port's net
Trunk buffers            Buffers with no gate above them that drive no
                         register or macro
Delay buffers            The tree builder's balance chains
                         (``delaybuf_*``)
Root and capture gates   The region gates and both input capture gates
Unit clock gates         Gates from register enables in the units
Macro clock gates        Gates with a macro clock pin below them
Branch buffers           Buffers below a gate that drive no register or
                         macro
Leaf buffers             Buffers that drive registers or macros
Port register pads       Pad buffers of the port registers
                         (``port_pad_*``)
Dummy loads              The builder's load cells (``clkload*``)
fab_clk tree             Every clock cell of the fabric clock
=======================  ==============================================

Hold buffers are the ``hold*`` cells of the hold repair. The units are the
top-level instances of the synthesized netlist, without the clock cells and
hold buffers inside them. The rest is the remaining top-level logic (port
buffers, ties and repair buffers). All figures are at TT, in mW, and are
estimates from unrouted wires. For reference, the sign-off of r18's
routed database gave 54.609, 37.578 and 25.903 mW and 11.076 and
1.298 mW of cells at full load and idle. The global-route estimates with
the sign-off's macro adder are 54.839, 37.982 and 25.960 mW. The two
methods have not been compared on one database.

2. Power by group and workload
==============================

The total power of each group at both stages is listed below. The macros
are shown with their Liberty power only. The cells row sums every row but
the macros, and the clock tree row sums the levels from the root buffer to
the fabric tree.

=======================  =======  =======  =======  =======  =======  =======
Group                    Tree                       Global route
-----------------------  -------------------------  -------------------------
\                        Full     Simple   Idle     Full     Simple   Idle
=======================  =======  =======  =======  =======  =======  =======
``u_input``              0.770    1.687    0.020    0.805    1.757    0.022
``u_steer``              1.326    3.123    0.064    1.375    3.240    0.065
``g_simple[*]``          0.286    0.967    0.002    0.301    1.022    0.002
``u_complex``            0.117    0.001    0.001    0.120    0.002    0.001
``u_sequencer``          0.500    0.017    0.017    0.525    0.019    0.019
``u_store``              0.158    0.011    0.011    0.176    0.011    0.011
``u_merge``              0.960    0.954    0.011    0.992    0.978    0.011
``u_queue``              2.770    1.316    0.060    2.919    1.391    0.061
``u_control``            0.066    0.066    0.064    0.066    0.067    0.064
``u_bist``               0.079    0.063    0.063    0.079    0.063    0.063
Hold buffers             0.156    0.332    0.000    0.325    0.551    0.000
Rest                     0.422    0.594    0.003    0.471    0.657    0.004
Root buffer              0.010    0.010    0.010    0.011    0.011    0.011
Trunk buffers            0.251    0.251    0.251    0.260    0.260    0.260
Delay buffers            0.770    0.739    0.502    0.778    0.747    0.505
Root and capture gates   0.011    0.010    0.002    0.012    0.011    0.002
Unit clock gates         0.020    0.024    0.006    0.021    0.025    0.006
Macro clock gates        0.105    0.007    0.003    0.106    0.007    0.004
Branch buffers           0.619    0.784    0.001    0.637    0.806    0.001
Leaf buffers             1.056    1.444    0.171    1.095    1.492    0.178
Port register pads       0.138    0.146    0.000    0.144    0.153    0.000
Dummy loads              0.042    0.051    0.010    0.043    0.053    0.010
fab_clk tree             0.055    0.055    0.055    0.057    0.057    0.057
Cells                    10.688   12.652   1.327    11.319   13.377   1.356
Clock tree               3.078    3.522    1.011    3.164    3.621    1.033
Store macros             5.586    1.031    1.031    5.594    1.031    1.031
Queue macros             15.106   0.773    0.773    15.126   0.773    0.773
=======================  =======  =======  =======  =======  =======  =======

Idle cell power is 12.4% of full load on the tree stage and 12.0% on the
global route, against the specification's 15%. The cells under
``u_sequencer``, counted as ``make power`` counts them (clock cells inside
the unit included), draw 0.057 against 0.578 mW in the simple-only stream
on the global route, or 9.9%. Simple-only cell power exceeds full load,
because the stream keeps every decoder busy.

3. Full load by part
====================

The parts of full-load power on the global route are listed below.

=======================  =======  ========  =========  =======  =======
Group                    Cells    Internal  Switching  Leakage  Total
=======================  =======  ========  =========  =======  =======
``u_input``              3,331    0.518     0.277      0.010    0.805
``u_steer``              11,134   0.693     0.646      0.036    1.375
``g_simple[*]``          2,094    0.144     0.155      0.002    0.301
``u_complex``            1,203    0.062     0.057      0.001    0.120
``u_sequencer``          4,983    0.341     0.178      0.007    0.525
``u_store``              1,953    0.060     0.114      0.002    0.176
``u_merge``              4,463    0.584     0.404      0.003    0.992
``u_queue``              9,004    1.342     1.572      0.004    2.919
``u_control``            1,218    0.063     0.002      0.001    0.066
``u_bist``               929      0.073     0.005      0.000    0.079
Hold buffers             5,843    0.169     0.156      0.000    0.325
Rest                     2,061    0.160     0.308      0.003    0.471
Clock tree               960      1.747     1.412      0.005    3.164
=======================  =======  ========  =========  =======  =======

Leakage is 0.075 mW of the 11.319 mW of cells at TT. The hold buffers are
3,447 HB4xp67_R from the tree stage and 2,396 BUFx2_R from the global
route.

4. Clock tree
=============

The clock tree on the global route, with its cell types, is listed below.
A cell is ungated when no clock gate lies between it and its port.

=======================  =====  ========================  =======  =======  =======
Level                    Cells  Types                     Full     Simple   Idle
=======================  =====  ========================  =======  =======  =======
Root buffer              1      BUFx12f_L                 0.011    0.011    0.011
Trunk buffers            23     BUFx12f_L                 0.260    0.260    0.260
Delay buffers            131    BUFx12f_L                 0.778    0.747    0.505
Root and capture gates   7      ICGx1_R                   0.012    0.011    0.002
Unit clock gates         32     ICGx1_R                   0.021    0.025    0.006
Macro clock gates        20     ICGx4_L                   0.106    0.007    0.004
Branch buffers           150    BUFx12f_L                 0.637    0.806    0.001
Leaf buffers             400    BUFx12f_L                 1.095    1.492    0.178
Port register pads       36     BUFx2_L                   0.144    0.153    0.000
Dummy loads              132    INVx1 to INVx13,          0.043    0.053    0.010
                                CKINVDC, 3 BUFx12f_L
fab_clk tree             28     20 BUFx12f_L, 2 ICGx1_R,  0.057    0.057    0.057
                                6 inverters
Sum                      960                              3.164    3.621    1.033
Of which ungated         178                              1.062    1.035    1.026
=======================  =====  ========================  =======  =======  =======

The ungated tree is 1.026 of the 1.356 mW of idle cell power. Its largest
part is the 79 delay buffers that stand on the ungated clock (76 of
``core_clk`` and 3 of ``fab_clk``), 0.515 mW in every workload. They are
listed below by the first clock cells beneath them.

======================================  =====  =======  ===================================
Cells beneath the delay buffers         Cells  Idle     What those cells feed
======================================  =====  =======  ===================================
``clkbuf_leaf_7_core_clk``              16     0.099    ``clkload1`` alone
``clkbuf_regs_0_core_clk``              15     0.095    The ungated register tree
``clkbuf_leaf_5_core_clk``              15     0.094    Four patch table gates
``clkbuf_leaf_8_core_clk``              7      0.051    Both input capture gates
``clkbuf_leaf_0_core_clk``              6      0.038    Two ``u_control`` gates
``u_gate_merge/gate``                   5      0.034    Merge and queue write
``u_sequencer/leaf_gate_0``             5      0.033    A sequencer leaf domain
Store macro gates 0, 4 and 5            3      0.026    Three store macros
``clkbuf_regs_3_fab_clk``               3      0.011    ``fab_clk`` registers
``clkbuf_1_0__f_core_clk``              2      0.014    The trunk
``u_gate_sequencer/gate``               1      0.010    Sequencer and expanders
Leaves 2, 3 and 4                       1      0.011    Patch table and store macro gates
======================================  =====  =======  ===================================

What each tap feeds comes from an OpenROAD query of the global-route
database beside the run. The chain to ``clkbuf_leaf_7_core_clk`` ends in a
dummy load, so 17 buffers toggle each cycle for no register. Of the
sequencer's 0.057 mW in the simple-only stream, 0.033 mW is the five delay
buffers above ``u_sequencer/leaf_gate_0``, which the tree stage left
there with the line "3 of a chain of 8 moved below u_sequencer/leaf_gate_0:
54.4 ps of delay, enable slack 131.5 ps".

5. Threshold flavours
=====================

The share of each threshold flavour on the global route is listed below,
by cells and by full-load leakage.

=======================  =======  ======  ======  ======  ========  ======  ======  ======
Group                    Cells    L %     R %     SL %    Leakage   L %     R %     SL %
=======================  =======  ======  ======  ======  ========  ======  ======  ======
``u_input``              3,331    49.3    33.4    17.3    0.0098    47.7    0.9     51.4
``u_steer``              11,134   18.6    52.0    29.5    0.0360    10.0    1.5     88.6
``g_simple[*]``          2,094    50.9    49.1    0.0     0.0019    95.9    4.1     0.0
``u_complex``            1,203    67.5    31.6    0.9     0.0014    94.8    1.7     3.5
``u_sequencer``          4,983    35.4    61.7    2.9     0.0067    51.3    4.4     44.3
``u_store``              1,953    49.5    49.3    1.2     0.0021    75.3    5.2     19.5
``u_merge``              4,463    38.1    61.9    0.0     0.0034    91.7    7.8     0.5
``u_queue``              9,004    22.9    77.0    0.0     0.0038    84.2    14.5    1.3
``u_control``            1,218    53.0    46.9    0.1     0.0013    94.2    4.2     1.6
``u_bist``               929      36.7    63.3    0.0     0.0005    90.0    10.0    0.0
Hold buffers             5,843    0.0     100.0   0.0     0.0003    0.0     100.0   0.0
Rest                     2,061    86.1    13.0    0.9     0.0026    79.2    3.3     17.5
Clock tree               960      84.8    8.2     7.0     0.0054    81.1    0.3     18.6
All cells                49,176   31.8    59.8    8.4     0.0751    40.9    3.3     55.8
=======================  =======  ======  ======  ======  ========  ======  ======  ======

6. Not measured
===============

The routed database was not measured here, so the estimate has not been
set against the sign-off's extracted figures on one database. The store
enable runs of ``make power`` and the IR check were not run on either
stage.
