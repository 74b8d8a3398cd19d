.. ============================================================================
.. r04_floorplan_drop.rst -- static drop of the floorplanned grid
.. ============================================================================

=========================================
r04 Static drop of the floorplanned grid
=========================================

The drop analysis now runs as its own stage (``make drop``) on the power
grid database of r03, so that the placement stage that CI runs stays short.
Full load is taken at 75 mW, the upper end of the plan's estimate, with the
macros inside that figure. Each store macro draws its 1.5 mW adder and its
Liberty clock power at half rate, because four of the eight are enabled in a
cycle. Each queue macro draws its 1.8 mW adder and both clocks every cycle.
The cells share the rest by area, spread evenly over the rows.

==================  =========
Load                mW
==================  =========
Store macros (8)    21.2
Queue macros (6)    40.0
Cells               13.8
Total               75.0
==================  =========

The bumps lie on the 50 um grid with a VDD and VSS pair over the queue
cluster (aligned), and again shifted by 25 um in x and y. The analysis lines
are these::

    Grid      Net   Bumps   Worst drop   Place
    aligned   VDD       4       3.24 %   u_queue/g_bank\[3\].u_ram/u_macro at (185.5660, 93.2640)
    aligned   VSS       4       3.70 %   u_queue/g_bank\[5\].u_ram/u_macro at (185.5660, 37.2000)
    shifted   VDD       6       2.18 %   u_queue/g_bank\[1\].u_ram/u_macro at (162.1840, 65.2320)
    shifted   VSS       6       2.40 %   u_queue/g_bank\[4\].u_ram/u_macro at (185.5660, 65.2320)

The table compares this run with the earlier analysis, which charged every
store macro a full-rate clock and the cells 65 mW on top of the macros.

================  ============================  ==================
Figure            Before (135.4 mW, r02 grid)   r04 (75 mW)
================  ============================  ==================
Aligned, VDD      3.91%                         3.24%
Aligned, VSS      3.92%                         3.70%
Shifted, VDD      2.55%                         2.18%
Shifted, VSS      2.53%                         2.40%
================  ============================  ==================

The aligned grid misses the 2.4% limit on both rails, and the shifted grid
meets it with no margin on VSS. The worst points are the queue macros of the
east column, which draw 6.4 mW each on their M4 pins. With the aligned grid
the block has only four bumps of each rail, and the pair over the queue
cluster stands over the channel between the two columns, 25 um above and
below its centre, so the outer banks of the east column are fed sideways
through the M8 and M9 mesh. The grid is unchanged in this run.
Denser M7 to M9 over the east column, or a queue cluster centred under one
bump of each rail, are the next candidates. The sign-off ``ir`` check on the
routed database was not run.
