.. ============================================================================
.. r01_first_synthesis.rst -- first synthesis of the full RTL
.. ============================================================================

================================
r01 First synthesis of the RTL
================================

The whole RTL at ``SIMPLE_DECODERS`` = 5 was synthesized at commit 4b3d1f4
with ``make synth`` (OpenROAD-flow-scripts, units kept, SS libraries). The
netlist holds 47,243 cells, 4,811 flip-flops and 61 clock gates, against the
plan's estimate of about 48,000. Five simple decoders are therefore kept.
Four would give fewer cells, further from the estimate.

The cells per unit are listed below, with the plan's estimates.

=====================================  ========  ========
Unit                                   Cells     Plan
=====================================  ========  ========
``u_steer`` (with six classifiers)     17,815    3,000
``u_queue``                             9,042    5,500
``u_sequencer`` (with patch table)      5,103    3,000
``u_merge``                             4,287    7,000
``u_input``                             3,413    2,500
``u_store``                             1,689    1,000
``u_control``                           1,318    2,000
``u_complex``                           1,117    4,500
``u_bist``                              1,065    1,500
``g_simple[0..4]``                      2,370    14,000
top and root gates                         24
total                                  47,243    47,600
=====================================  ========  ========

The split differs from the plan because the operand extraction of all six
instructions (opcode position, ModRM, SIB, displacement and immediate
fields) is done once in D1 for the pass plan, so the simple decoders only map
fields. The total is close to the estimate.

The first run with SLVT allowed in every unit gave 31.1% SLVT cells. SLVT is
now allowed only in the input and steering units, which gives 15.6% and
+14.5 ps of setup slack with ideal clocks and no wires. The worst path runs
from the input buffer's head register through classification to the pass
plan registers in D1, about 30 logic levels. That path was expected to fail
after placement, which r02 confirmed.
