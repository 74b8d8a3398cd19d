.. ============================================================================
.. r13_power_ir.rst -- power, IR drop and the floorplan drop estimate
.. ============================================================================

====================================================
r13 Power, IR drop and the floorplan drop estimate
====================================================

The routed ECO database of r12 (``build/pnr/final.odb``) was measured again
and not rebuilt. ``make power`` now also runs the sign-off ``ir`` check at
full load and at 1.25 times full load, and counts the store macros enabled
at each clock edge in every bench run on the final netlist. The floorplan
drop stage is judged at the measured full-load power. Every figure marked
with an asterisk rests on the macros' typical-only Liberty and on the 1.5
and 1.8 mW that the sign-off adds to each store and queue macro, so it is
an estimate.

1 Power of the three workloads
==============================

The sign-off ``power`` check (TT, extracted parasitics, activity from the
bench's own window of each run on the final netlist) gave the figures
below, in mW. The clock tree is the sign-off's clock group (every buffer,
inverter and gate that drives a clock), and it is part of the cells.

======================  ==========  ============  ==========
Figure                  Full load   Simple-only   Idle
======================  ==========  ============  ==========
Total \*                54.388      37.279        25.677
Standard cells          10.856      12.674        1.072
Clock tree              3.059       3.274         0.755
Macros \*               43.532      24.605        24.605
Store macros (8) \*     17.613      13.031        13.031
Queue macros (6) \*     25.919      11.573        11.573
======================  ==========  ============  ==========

The adders are drawn whatever the activity, so 22.8 mW of the idle total is
theirs. The power by top-level instance of the netlist, cells only, with
the macros in rows of their own, is listed below in mW.

========================  ==========  ============  ==========
Unit                      Full load   Simple-only   Idle
========================  ==========  ============  ==========
``u_input``               0.778       1.702         0.021
``u_steer``               1.341       3.131         0.066
``g_simple[*]``           0.304       1.008         0.002
``u_complex``             0.115       0.002         0.001
``u_sequencer``           0.533       0.035         0.035
``u_store``               0.167       0.015         0.015
``u_merge``               1.083       1.093         0.011
``u_queue``               2.999       1.493         0.061
``u_control``             0.065       0.065         0.065
``u_bist``                0.079       0.063         0.063
Root clock gates          0.028       0.025         0.001
Top-level clock buffers   2.780       3.120         0.728
Other top-level cells     0.584       0.922         0.003
Store macros \*           17.613      13.031        13.031
Queue macros \*           25.919      11.573        11.573
========================  ==========  ============  ==========

The power targets, with the store macros enabled per cycle, are listed
below. The mean comes from the sign-off's activity over each window. The
largest count at one clock edge comes from the bench's own runs on the
final netlist with a probe on every store macro, from the first release of
``core_rst_n`` to the end of the run.

===============================  =====================  =====================
Target                           Limit                  Result
===============================  =====================  =====================
Idle cell power                  15% of full load       1.072 mW, 9.9%
Sequencer, simple-only           10% of full load       0.035 of 0.533 mW,
                                                        6.5% (4.7% with its
                                                        clock tree)
Store macros, full load          4 in a cycle           mean 1.948, at most 4
Store macros, simple-only        none                   none
Store macros, idle               4 in a cycle           none
Store macros, other bench runs   4 in a cycle           at most 4 in each of
                                                        the eight
===============================  =====================  =====================

Every bench run passed on the netlist. The probe's lines::

    +test=full_load: BENCH PASS STORE_ENABLES macros 8 most 4 active 1027 enables 3418 unknown 0
    +test=simple_only: BENCH PASS STORE_ENABLES macros 8 most 0 active 0 enables 0 unknown 0
    +test=idle: BENCH PASS STORE_ENABLES macros 8 most 0 active 0 enables 0 unknown 0
    +test=bist: BENCH PASS STORE_ENABLES macros 8 most 4 active 10627 enables 41818 unknown 0

2 IR drop
=========

The ``ir`` check ran at full load in the same run as the full-load power.
The sign-off has no setting that scales power, so the 1.25 times figure
comes from a configuration that includes the project's and sets the VDD
supply to 0.56 V (``tests/power/polecat_ms_ir125.toml``). The solver draws
P / V from every instance, so every current is 1.25 times its full-load
value. That run's millivolts are taken against 0.70 V, and its own
percentages (against 0.56 V) are not used. Both rails came out at 1.2500
times their full-load drop.

=====  ======================  ======================  ================================
Rail   Full load (at most      1.25 times (at most     Worst point
       2.4%) \*                3%) \*
=====  ======================  ======================  ================================
VDD    1.233%, 8.63 mV         1.541%, 10.79 mV        ``clkbuf_1_1__f_decode_gclk``
                                                       (92.826, 86.67)
VSS    0.970%, 6.79 mV         1.212%, 8.48 mV         ``u_queue/g_bank[1].u_ram/u_macro``
                                                       (162.616, 65.376)
=====  ======================  ======================  ================================

The check's lines::

    drop/VDD  1.233 % (at most 2.4), 8.63 mV at clkbuf_1_1__f_decode_gclk (92.826, 86.67)
    drop/VSS  0.96957 % (at most 2.4), 6.79 mV at u_queue/g_bank[1].u_ram/u_macro (162.616, 65.376)
    note: static, with ideal supplies: VDD at the 16 points of power.sources; VSS at the 32 points of power.sources

Both figures assume the bumps of the die's bump map on a 50 um pitch,
alternating VDD and VSS, with a VDD and VSS pair side by side over the
queue cluster. Each bump feeds its rail's M9 straps where they cross the
rail's M8 straps under its 16 um pad. The bumps and feed points in block
coordinates (um) are listed below.

=====  ==================  ===================================================
Rail   Bump centre         Feed points on M9
=====  ==================  ===================================================
VDD    (49.307, 65.456)    x 49.160, y 61.160, 67.160, 73.160
VDD    (99.307, 15.456)    x 99.160, y 13.160, 19.160
VDD    (99.307, 115.456)   x 99.160, y 109.160, 115.160, 121.160
VDD    (149.307, 65.456)   x 149.160, y 61.160, 67.160, 73.160
VDD    (199.307, 15.456)   x 199.160, y 13.160, 19.160
VDD    (199.307, 115.456)  x 199.160, y 109.160, 115.160, 121.160
VSS    (49.307, 15.456)    x 44.160 and 54.160, y 10.160, 16.160, 22.160
VSS    (49.307, 115.456)   x 44.160 and 54.160, y 112.160, 118.160
VSS    (99.307, 65.456)    x 94.160 and 104.160, y 58.160, 64.160, 70.160
VSS    (149.307, 15.456)   x 144.160 and 154.160, y 10.160, 16.160, 22.160
VSS    (149.307, 115.456)  x 144.160 and 154.160, y 112.160, 118.160
VSS    (199.307, 65.456)   x 194.160 and 204.160, y 58.160, 64.160, 70.160
=====  ==================  ===================================================

3 Floorplan drop estimate
=========================

The drop stage charged the floorplanned grid with the early estimate of
75 mW and read 2.36% on VDD and 2.50% on VSS with the shifted bumps, which
failed the 2.4% bar. Scaled to the measured 54.4 mW the stage still read
1.98% and 2.10%, where 1.71% and 1.81% were expected, so the drop was not
linear in the charged power. With every set power at zero it read 0.98% on
VDD. With Liberty read in the same session, the solver drew current beyond
the power that was set, from the timer's own figures for each instance. The
same grid, cells and powers in a session that reads the database alone
give 1.38% at 75 mW and 1.00% at 54.4 mW on VDD, in proportion.

The stage now estimates the macro power in a session with Liberty, hands
the macro powers and layer resistances to a second session that reads only
the database, and scales every current of the 75 mW estimate to the
full-load power recorded by the sign-off (``power_mw`` in
``runs/signoff.csv``, 54.3878 mW from r12). It also analyses the bumps as
the sign-off feeds them, which are the shifted grid with the rails swapped.
``make targets`` fails a drop log charged with any other power. The figures
before and after are listed below.

==========  ========================  ========================
Bumps       75 mW, Liberty read       54.4 mW, database only
            (VDD, VSS)                (VDD, VSS)
==========  ========================  ========================
Aligned     3.28%, 3.29%              1.39%, 1.38%
Shifted     2.36%, 2.50%              1.00%, 1.06%
Sign-off    not run                   1.00%, 1.01%
==========  ========================  ========================

Every row now passes 2.4% at full load, which is 3% at 1.25 times, and the
worst is the aligned grid at 1.39% (1.74% at 1.25 times). The steps from
the old estimate to the routed drop are given in the implementation plan,
section 7.4.

4 Commands
==========

The runs, from the project root on at most four threads::

    POWER_OUT=build/power_h3 make power
    env PNR_DIR=build/drop_h3 NETLIST=build/synth/polecat_ms.v \
        openroad -no_init -exit flow/drop.tcl > build/drop_h3/logs/4_drop.log
    DROP_LOG=build/drop_h3/logs/4_drop.log make targets

``make power`` ran these sign-off runs, two at a time on two threads each::

    signoff run signoff/polecat_ms.toml --only power,ir -j 2 -D layout=final -D power_run=test=full_load \
        -D power_from=workload_from_ns -D power_to=workload_to_ns --out build/power_h3/full_load
    signoff run tests/power/polecat_ms_ir125.toml --only ir -j 2 -D layout=final -D power_run=test=full_load \
        -D power_from=workload_from_ns -D power_to=workload_to_ns --out build/power_h3/ir_125
    signoff run signoff/polecat_ms.toml --only power -j 2 -D layout=final -D power_run=test=simple_only \
        -D power_from=simple_from_ns -D power_to=simple_to_ns --out build/power_h3/simple_only
    signoff run signoff/polecat_ms.toml --only power -j 2 -D layout=final -D power_run=test=idle \
        -D power_from=idle_from_ns -D power_to=idle_to_ns --out build/power_h3/idle

``make power`` passed 33 of 33 items in 23 minutes, and ``make targets``
passed 10 of 10. Each new check was seen to fail: ``make targets`` on the
old 75 mW drop log (no recorded power stated), on a log charged with 75 mW
(``drop_power``) and on a log with one row set to 2.45%; the power report
on an ``ir_125`` folder at the full-load current (``ir_scale`` at 1.0000)
and on a netlist with store macro 4's clock gate and enable tied high
(``most 5``, and the bench failed).

5 Not checked
=============

The stage's own log in ``build/pnr`` was not rewritten in this run, so a
plain ``make targets`` fails on the old log until ``make drop`` runs again.
The probe counts the enables at edges of each macro's gated clock in a
zero-delay simulation. An enable that is high while its clock is stopped
does not count, since no access is made. The per-cycle count covers the
bench's eleven runs and no other traffic. The worst VDD point of the routed
database is a clock buffer, which the evenly spread cells of the floorplan
estimate cannot show, so the estimate is not a bound for the routed drop.
