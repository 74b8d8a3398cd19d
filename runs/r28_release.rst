.. ============================================================================
.. r28_release.rst -- release 1.1.1, the decode rules laid out
.. ============================================================================

==================================================================
r28 Release 1.1.1: the x86 decode rules laid out
==================================================================

Release 1.1.1 changes the RTL of release 1.1 in three decoders and the
steering unit (interface datasheet, sections 4.1 to 4.3), so it needs a
new layout. Run r27 laid out the first version of the change and was
stopped at global route, because its steering paths had lost about 60 ps.
Run r28 laid out the second version and is the release build.

1. Run r27: checks after the row select
=======================================

Commit c020100 took the forms that no micro-op can state to the
undefined-opcode flow with checks on the ModRM and SIB bytes after the
opcode-length select, ORed into the class after the row decode. Its
layout from an empty build folder (``make gds``) read, at SS:

=============================  ============  ============================
Stage                          Setup (ps)    Worst endpoint
=============================  ============  ============================
Placement (ideal clocks)       -52.1         ``u_steer/slot_q[0][14]``
Clock tree, before repair      -126.1        ``u_steer/fits_q[0][5]``
Tree repair (1,322 s)          -62.7         ``u_steer/more_q``
Global route, first repair     +53.4         (not read)
=============================  ============  ============================

The worst path runs from the input buffer's head pointer
(``u_input/head_q``) through the byte select of the head entry and one
``inst_classify`` copy into the pass plan. Release 1.1's RTL
(8405ec9), placed by the same stages as a reference, reads -2.9 ps at
worst into ``u_steer`` at placement, and ``current_q`` has +0.7 ps or
more. In a generic gate mapping of one classifier with only its class
outputs kept, the path is 17 gates deep in release 1.1 and 23 in
c020100.

2. Run r28: checks per opcode length
====================================

Commit e10acc0 checks the address and register forms for a one-byte
and a two-byte opcode separately, from the fixed positions of their
ModRM and SIB bytes (instruction bytes 1 and 2, or 2 and 3), and selects
between the two results with the opcode length, beside the row decode.
The classifier is then 19 gates deep. The bench passes its eleven runs,
and the power-up runs their 32 seeds.

=============================  ============  ============  ============
Stage, setup at SS (ps)        8405ec9       c020100       e10acc0
=============================  ============  ============  ============
Placement, into ``u_steer``    -2.9          -52.1         -40.0
Tree repair                    (no run)      -62.7         -1.4
Global route, repaired         +71.9 (r25)   (stopped)     +78.4
=============================  ============  ============  ============

3. Run r28 from global route on
================================

The layout's stages read at SS and FF (flow's own reports, extracted
wires from the detailed route on):

=================================  ============  ============  ============
Stage                              Setup SS      Hold SS       Hold FF
=================================  ============  ============  ============
Global route, before repair        -138.7        +20.8         -5.6
Global route, repaired             +78.4         +33.8         +19.6
Detailed route (0 markers)         +94.3         +37.2         +14.2
Skew stage (5 swaps)               +94.3         +30.3         +11.2
Routed ECO, after its route        +101.0        +2.3          -0.9
Sign-off                           +101.0        +2.3          +0.73
=================================  ============  ============  ============

The routed ECO read 62 slew, capacitance and fanout violations and 11
register clock pins over 60 ps at TT on the routed wires. It split two
clock leaves (12 buffers), gave tie nets their own tie cells (596),
inserted 81 buffers for slews at the 30% margin, repaired 8 hold
endpoints, and its route wired 51,707 of 51,707 signal nets with 0
markers in 3,404 s. After that route hold at FF read -0.9 ps in the
flow's report and +0.73 ps in the sign-off, whose worst hold path is a
scan input,

.. code-block:: text

   Startpoint: g_simple[4].u_simple/src1_q[1]$_DFFE_PP_   clock network delay 201.8
   Endpoint:   u_control/store_wdata[19]$_SDFFE_PP0P_/SI   clock network delay 241.0
                            0.7   slack (MET)

and the clock report lists the registers below the ECO's new leaf
buffers 37.7 to 54.7 ps after the mean at SS:

.. code-block:: text

   Corner       Mean   Min off   Max off   Outside
   SS          359.5     -33.5      54.7        17
   u_queue/rn_uop[381]$_DFFE_PP_/CLK                                 40.6      19.8   OUTSIDE
   u_queue/rn_uop[14]$_DFFE_PP_/CLK                                  54.7      26.2   OUTSIDE

Eleven of ``u_queue/rn_uop[359]`` to ``[381]`` hang on
``clkbuf_eco_0`` to ``_3``, and ``rn_uop[14]`` on a port pad behind
``clkbuf_eco_4``. The skew stage had judged the port registers before
these splits (latest +24.7 ps), and no stage after the ECO judges them
again. Why the scan path lost 12 ps of hold in the ECO's route was not
analysed further in this run.

4. Power
========

``make power`` in ``make signoff`` failed on a parse error of its own:
the full-load table holds ``u_queue/_09159_`` with an internal power of
-1.9e-28 W, which the report read as an unparsed line, and every
full-load figure with it. Commit 29a8d59 reads values down to -1e-18 W as
zero (a copy with -1e-6 W still fails ``power_full_load``), and the
report, run again on the same sign-off power runs, passes 34 of 35 rules.
``target_full_cell_power`` fails at 10.233 mW against 9.97 mW. By unit
(runs/r28_power_breakdown_final.txt, full load): steering 1.384 mW
against 1.328 mW in r25, the 90 port register pads 0.262 mW against 36
pads and 0.150 mW, hold buffers 0.283 mW against 0.239 mW, and the SLVT
share 12.9% against 11.2%. Global route's estimate was 10.422 mW; a
power recovery on the global-route database (``repair_timing
-recover_power 100 -setup_margin 50``, tried by hand) stopped with a
segmentation fault in ``rsz::RecoverPower::recoverPower`` and was not
taken further.

5. Verdicts
===========

``make signoff`` on r28's build folder (``build/signoff/status``):

.. code-block:: text

   layout       passed       0 s
   four-state   passed       2 s
   power        FAILED     832 s
   signoff      passed    1250 s
   targets      FAILED     151 s
   clock-report FAILED      76 s
   views        passed    2920 s
   views-check  passed     835 s
   scan-shift   passed      25 s

The sign-off step reads SIGNOFF PASS (28 passed; lock, frozen, antenna,
rebuilt, levels and record not applicable), and ``signoff run
signoff/polecat_ms.toml --release -j 5`` on the same folder reads
SIGNOFF PASS (29 passed, mutants 29 of 30 with the queue bank's write-gate
mutant alive; runs/r28_release_verdict.txt). ``make targets`` fails
``target_hold_slack_func_FF_ns``, ``target_hold_slack_shift_FF_ns`` and
``target_port_skew_ns`` and passes the rest, the starting utilization
(47.71%), the SLVT share (12.9%) and ``spare_clearance`` (2.094 um)
among them.

6. Not run or not checked
=========================

- No second layout was made, so each release target that r28 misses
  has one attempt behind it.
- The hold loss of the scan path in the ECO's route was not traced.
