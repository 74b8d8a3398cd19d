.. ============================================================================
.. release.rst -- Polecat-MS release notes
.. ============================================================================

==============================
Polecat-MS release notes
==============================

1 Release 1.0
=============

Release 1.0 is the main branch at the commit that adds these notes (after 97ae45a). Its layout was built by
``make signoff`` from an empty build folder on a clean clone of commit
08bf5d2 (run r18, runs/r18_release.rst, 3 h 36 min 47 s, 9 of 9 steps); the commits between them change
only documents and run records (doc/, runs/ and the README), none of the
files that the build or the sign-off reads. The sign-off of that build
reads **SIGNOFF PASS**, and ``signoff run signoff/polecat_ms.toml
--release`` on the same build folder, with an empty list of open items,
reads **SIGNOFF PASS** (30 passed; frozen, antenna, rebuilt and levels not
applicable; runs/r18_release_verdict.txt).

The RTL is frozen at commit db4e792 (implementation plan, section 8.5).

2 What is signed off
====================

The sign-off command's full run on run r18's routed database passes all
its checks that apply: function (bench, coverage, mutants, gatesim on the
synthesised and the final netlist, BIST among them, and the planted
fault), logic (size, equivalence, RTL match, structure, crossings), layout
(placement, macros, grid, routing, LVS, the kit's DRC deck), timing
(corners, parasitics, slack at SS, TT and FF in ``func`` and ``shift``,
clocks, electrical, SDC, constraints, exceptions), power and IR drop, and
the goals (die area and the bench's throughput and latency). Antenna,
frozen, rebuilt and levels have nothing to judge (no antenna rules in the
kit, no frozen part, no committed view and no hardened block).

=============================  ======================  =====================================
Figure                         Limit                   Release 1.0 (run r18)
=============================  ======================  =====================================
Setup slack, SS / TT / FF      0                       +33.3 / +230.1 / +300.7 ps
Hold slack, SS / TT / FF       0                       +22.7 / +19.4 / +10.5 ps
Routing                        0                       0 violations, 0 shorts, 0 open nets
DRC deck, LVS                  clean                   pass (258 rules), pass
Clock-pin slew at TT           60 ps                   59.7 ps (0 of 4,796 over)
Port register skew             58.8 ps                 53.1 / 41.6 / 34.4 ps
Worst slew                     320 ps                  269.3 ps SS, 285.6 ps FF
Static IR drop                 2.4% (3% at 1.25x)      1.21% / 0.96%; 1.51% / 1.21% at 1.25x
Full-load power                (reported)              54.61 mW (macros an estimate)
Idle cell power                15% of full load        11.7%
Sequencer simple-only          10% of full load        9.8%
Die area                       27,100 um2              27,083 um2 (206.82 x 130.95 um)
SLVT share                     32%                     8.4% (4,130 of 49,176)
=============================  ======================  =====================================

3 What is delivered
===================

- The hand-off views, built by ``make views`` from the signed database
  and read back by ``make views-check``: GDS, LEF abstract, netlist, SPEF
  and Liberty timing model for SS, TT and FF, and SDC for ``func`` and
  ``shift`` (integration notes, section 10).
- The integration notes: pins, supply and bumps, clocks and insertion
  delays, port timing as the views give it, resets, the rename credit
  protocol and flush, the control port and the BIST register sequence,
  scan, power and IR drop.
- The interface datasheet, the implementation plan, the unit plan, the
  design review with the test or run that covers each finding, and the
  verification plan.
- The memory BIST record of the final netlist (runs/r16_bist.rst; repeated
  in runs r17 and r18, runs/r18_release.rst).

4 Open items
============

Nothing fails in the sign-off of release 1.0. The items below are open
with their figures and causes.

- Thin margins. The register clock-pin slew reads 59.7 ps at TT
  against 60 ps (``u_queue/rn_uop[287]``, a leaf that the tree stage
  leaves just under the limit). Hold at FF is +10.5 ps. The sequencer's
  simple-only power ratio reads 9.8% against 10%. A change of the
  layout may push any of them over its limit.
- Time of ``make signoff``: 3 h 36 min 47 s in run r18 (4 h 9 min in r17) against the five hours
  sought, with the detailed route 1 h 19 min of it in r18. A routed
  database that misses a limit needs the routed ECO, whose detailed route
  sweeps the whole block (78 minutes for its first pass over 54 nets on
  r15, run r15e), which would take ``make signoff`` past five hours. The
  tree stage spends about 17 of its 24 to 27 minutes re-estimating the
  block's parasitics while it hangs the 14 macro clock gates.
- The timing models carry none of the block's 5% derates, and each
  output's earliest arc is later than the flat timing's earliest change
  (up to 176.8 ps at SS on ``rn_uop_valid``): the integration notes,
  section 4.2, give the margins and the earliest figures to use.
- The macros' power is an estimate: their views are typical-only, and
  the specification's adder (1.5 mW a store macro, 1.8 mW a queue macro)
  is most of every total.
- The kit has no LVS deck: the sign-off's ``lvs`` traces metal and vias to
  the cells' pins. The kit has one extraction rule set, so the three SPEF
  files are the same.
- BIST is shown failing on a stuck bit in the RTL run of one queue bank
  only; the store macros' model is the kit's and is not patched, and no
  fault is planted in the final netlist's simulation.
- One mutant survives: a queue bank's write clock gate held open, which
  costs power only and cannot be seen at the ports.
- The unreset always-0 bit-4 registers of the dst, src1 and src2 fields
  remain; narrowing them is the RTL change for the next layout.
- The AHB-Lite address phase is decoded ahead of its registers, the one
  departure from the capture rule (implementation plan, section 8.5).
- Design review rows R3, R10 and S3 are covered only in part, as
  the design review says.
- No limit of the specification was found to misstate the requirements.
