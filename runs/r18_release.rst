.. ============================================================================
.. r18_release.rst -- release run: make signoff and signoff run --release
.. ============================================================================

=========================================================================
r18: ``make signoff`` from an empty build folder, then ``--release``
=========================================================================

Run r18 is ``make signoff`` in one piece on a clean clone of commit
08bf5d2 with an empty build folder, on a new machine of the same kind
(15 cores, 48 GiB), from 11:26:33 to 15:03:20 UTC on 2026-12-22:
13,007 s (3 h 36 min 47 s), 9 of 9 steps passed. Then
``signoff run signoff/polecat_ms.toml --release -j 14`` on its build
folder read **SIGNOFF PASS** (30 passed; frozen, antenna, rebuilt and
levels not applicable), 15:16 to 15:43 UTC. Its verdict lines are in
runs/r18_release_verdict.txt. The commits after 08bf5d2 change only the
runs table, run records and documents.

1. Stage times
==============

From ``build/pnr/logs/*.time`` and ``build/signoff/status``:

=====================  ==========  ===============================
Stage                  Wall (s)    Note
=====================  ==========  ===============================
2_floorplan            17.3
3_scan                 17.5
4_pdn                  113.2
5_gplace               558.4
5_scan                 2.6
6_place                192.0
7_1_tree               1,241.4
7_cts                  741.5       tree repair
8_groute               1,996.5     3.2 GB
9_route                4,738.4     26.9 GB; 7 passes
10_1_eco               209.7       "No repair needed"
10_eco                 about 190   nothing to route, database copied
layout step in all     10,598      synthesis to GDS
views                  566
views-check            136         13 of 13
scan-shift             69
power                  1,462       beside the sign-off
signoff                2,021       ``-j 5 --record``
targets                232
clock-report           156
four-state             3
=====================  ==========  ===============================

Detailed route markers after each pass: 14,776 / 1,696 / 1,123 / 40 /
6 / 6 / 0.

2. Layout
=========

Global route repaired: setup +25.3 ps SS, hold +22.2 ps SS and +17.1 ps
FF on estimates, 0 slew, capacitance or fanout violations; 2,396 hold
buffers inserted there. Routed database before the ECO, on the ECO
stage's own extraction: setup +33.3 ps SS and +300.0 ps FF, hold
+22.7 ps SS and +7.4 ps FF, 0 slews, 0 register clock pins over 60 ps at
TT, so the ECO stage wrote "No repair needed".

3. Sign-off of the routed database
==================================

The sign-off step (``-j 5 --record``) read SIGNOFF PASS, 28 passed:

- Setup +33.3 / +230.1 / +300.7 ps at SS / TT / FF; hold +22.7 /
  +19.4 / +10.5 ps (FF: ``scan_in[12]`` to
  ``u_sequencer/row_q[3][1]/SI``), the same in ``shift``; TNS 0.
- Routing 0 violations, 0 shorts, 0 of 50,838 nets open; LVS pass; the
  DRC deck passes.
- Clock-pin slew 59.7 ps at TT (``u_queue/rn_uop[287]``), 0 of 4,796
  over 60; port skew of ``core_clk`` 53.1 / 41.6 / 34.4 ps at SS / TT /
  FF against 58.8.
- Worst signal slew 269.3 ps SS, 285.6 ps FF against 320 ps.
- IR drop 1.207% on VDD and 0.964% on VSS at full load.
- Power at full load 54.609 mW (TT; macros at the specification's
  adder, an estimate).

4. Project steps
================

- ``make power``: full load 54.609 mW, simple-only 37.578 mW, idle
  25.903 mW; idle cell power 1.298 against 11.076 mW, 11.7% (at most
  15%); sequencer simple-only 0.055 against 0.567 mW, 9.8% (at most
  10%; 7.3% with its clock tree); store macros at most 4 at any edge in
  all 11 bench runs on the final netlist; IR at 1.25 times full load
  1.509% VDD and 1.205% VSS.
- ``make targets``: SLVT 4,130 of 49,176 cells, 8.4%; starting
  utilization 47.95%; floorplan drop estimate at 54.6 mW 1.00% VDD and
  1.02% VSS at the sign-off bumps.
- ``make clock-report``: ``core_clk`` mean insertion 424.1 ps SS
  (381.9 to 477.8, skew 95.9) and 247.8 ps FF (217.5 to 282.3, skew
  64.8); port registers -25.3 to +10.7 ps at SS and -23.3 to +14.4 ps
  at FF from the mean, none outside +-30 ps.
- ``make views-check``: 13 of 13; largest model arc against the flat
  timing 39.8 / 29.4 / 23.4 ps at SS / TT / FF with the block's derates
  (``rn_uop_valid``), 0.3 / 0.3 / 0.4 ps without.
- BIST on the final netlist (sign-off ``gatesim``): the bench's BIST
  test passes from all four starts, each log reading "BIST_CTRL 00000006
  after about 11000 cycles"; the sign-off ``faults`` entry plants a
  stuck bit in queue bank 3 and the bench's BIST run fails with "BIST
  failed queue bank u_queue/g_bank[3], BIST_FAIL 00000800".

5. Against r17
==============

r17 (b50191f, 4 h 9 min 6 s) and r18 (08bf5d2, same build inputs) agree
within 1.7 ps on every slack, 0.2 ps on the clock-pin slew and 0.001 mW
on power; the route took 1 h 19 min in r18 against 1 h 52 min in r17
(7 passes against 8) and the whole make 32 minutes less. The two runs
are not byte-identical; the database of r17 was not kept (the machine
was replaced between them). The layout pictures in runs/ were drawn from
r17's database; r18's was not drawn.
