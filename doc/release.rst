.. ============================================================================
.. release.rst -- Polecat-MS release notes
.. ============================================================================

==============================
Polecat-MS release notes
==============================

1 Release 1.1, in preparation
=============================

Release 1.1 keeps the function, the outline and every limit of release
1.0, and changes the clock tree, the cells of the repair stages and the
hand-off views, adds spare cells, and removes 31 flip-flops that held a
constant. It is not released. Its changes are on the main branch, and the
candidate build of run r21 (runs/r21_candidate.rst) is the latest measure
of them.

1.1 Changes
-----------

The changes and their reasons are listed below.

- Clock tree (implementation plan, section 10.4; run r20). Release 1.0's
  tree was 27% of full-load cell power, every level a BUFx12f in LVT, the
  leaves of at most 12 register pins carried dummy loads, and the
  balancing chains on the ungated clock drew power in every workload. The
  leaves are now BUFx4f without dummy loads, every clock gate is an ICGx2
  in LVT in place of an ICGx1 in RVT, balancing-chain buffers within 3 um
  of their load are BUFx2, with the chain shortened to keep its end's
  arrival, and the port register pads are BUFx4f, since the BUFx2 pads
  gave release 1.0's worst register clock-pin slew.
- Power recovery. After setup repair the repair stage moves cells off
  the critical paths to smaller sizes and higher thresholds with a setup
  margin of 60 ps at SS, then repairs the slews that this leaves.
- RTL. Register numbers taken from an instruction's ModRM, SIB and REX
  bits are 0 to 15, yet bit 4 of them was held in 31 flip-flops without
  reset: the steering unit's index registers, bit 4 of dst, src1 and src2
  in the simple decoders' D2 registers, and bits 4 and 9 of the parent
  bundle in the complex decoder and the sequencer. They only ever loaded
  0, could start at 1, and left the RTL comparison undecided on them.
  They are removed and the bits are driven as 0, with the ports and the
  micro-op format unchanged (4,796 to 4,765 flip-flops at synthesis).
- Spare cells. 40 groups of 12 cells (480) over the units, inputs tied
  low, outputs open, FIRM and dont_touch from the placement stage on, out
  of the scan chains (integration notes, section 11).
- Timing models. Each corner's model is now written with the block's 5%
  derates (a late model). No early model is written, because the model
  writer gives each output only its latest arc, and the integration
  notes' earliest figures stand in (open item ``views-check``).
- Queue bank probe. A second build of the testbench binds a probe into
  each queue macro and fails a macro clock edge without its enable or a
  row written twice without a read. It catches the write clock gate held
  open, the one mutant that survived release 1.0, in the sign-off's
  ``mutants`` check (30 of 30). Sign-off counts this extra bench for
  coverage and mutants but not at a release, so at a release the mutant
  still survives (29 of 30).
- Power by unit and tree level (``make power-breakdown``, run r19), and
  the 1.1 targets in ``make power`` and ``make targets``.
- Design review rows T1 to T6 on the changed plan (design review,
  section 3).

1.2 Targets
-----------

The targets of release 1.1 are the project's own, judged by ``make power``
and ``make targets`` against release 1.0's figures of run r18.

=================================================  ================  ===========
Figure                                             1.1 target        1.0 (r18)
=================================================  ================  ===========
Full-load cell power at TT, clock tree included    at most 9.97 mW   11.076 mW
Register clock-pin slew at TT                      at most 54 ps     59.7 ps
Port-register skew of core_clk, every corner       at most 52.9 ps   53.1 ps
Sequencer simple-only against full load            at most 9%        9.8%
Idle cell power against full load                  at most 15%       11.7%
Setup at SS, ``func`` and ``shift``                at least +25 ps   +33.3 ps
Hold at FF, ``func`` and ``shift``                 at least +10 ps   +10.5 ps
=================================================  ================  ===========

1.3 Candidate build
-------------------

Run r21 (runs/r21_candidate.rst) built the layout of the 1.1 changes by
``make signoff`` on a clean clone of commit b3e5678. It is not a release
candidate that can be signed off, for the reasons below, and 1.1 stays in
preparation.

- The routed ECO's route kept the wires of only the 66 nets that it
  routed, and the sign-off of its database failed on 49,332 open nets.
  The figures here come from the routed database without the ECO.
- Setup reads -17.6 ps at SS after the detailed route (13 endpoints),
  from the ungated register tree clocked 87 ps after the merge's gated
  tree on the worst path. Release 1.0 read +33.3 ps.
- The floorplan sizes the core from the cell area, so the smaller
  netlist of the narrowed RTL gave a smaller die (205.74 x 130.41 um)
  than release 1.0's outline, which 1.1 is to keep. The committed bumps
  then miss the grid (the ``ir`` check cannot run) and the DRC deck finds
  14 V7 enclosure faults on the grid.
- The sequencer's simple-only share reads 12.3% against the
  specification's 10% (0.071 against 0.576 mW), up from 9.8%.

The figures of r21 against the targets are listed below.

==============================================  ================  ===========
Figure                                          1.1 target        r21
==============================================  ================  ===========
Full-load cell power at TT                      at most 9.97 mW   10.005 mW
Register clock-pin slew at TT                   at most 54 ps     48.1 ps
Port-register skew, worst corner                at most 52.9 ps   44.7 ps
Sequencer simple-only against full load         at most 9%        12.3%
Idle cell power against full load               at most 15%       10.5%
Setup at SS, ``func``                           at least +25 ps   -17.6 ps
Hold at FF, ``func`` and ``shift``              at least +10 ps   +12.0 ps
==============================================  ================  ===========

The mean insertion of core_clk reads 358.9 ps at SS (release 1.0:
424.1 ps), and full-load power 53.551 mW, of which the cells are
10.005 mW (release 1.0: 54.609 and 11.076 mW). The macros keep the
specification's power figures, so the block's total moves only by its
cells, and the totals are estimates.

1.4 Rebuilding release 1.0
--------------------------

Release 1.0 is rebuilt from its commit on a clean clone, with
``git checkout 41ca48a`` and then ``make signoff`` from an empty build
folder. Run r19 rebuilt its layout from that commit, by ``make finish``
through the detailed route, and its global route repeated r18's (setup +25.3 ps at SS and the same
hold buffer counts).

2 Release 1.0
=============

Release 1.0 is commit 41ca48a of the main branch. Its layout was built by
``make signoff`` from an empty build folder on a clean clone of commit
08bf5d2 (run r18, runs/r18_release.rst, 3 h 36 min 47 s, 9 of 9 steps); the commits between them change
only documents and run records (doc/, runs/ and the README), none of the
files that the build or the sign-off reads. The sign-off of that build
reads **SIGNOFF PASS**, and ``signoff run signoff/polecat_ms.toml
--release`` on the same build folder, with an empty list of open items,
reads **SIGNOFF PASS** (30 passed; frozen, antenna, rebuilt and levels not
applicable; runs/r18_release_verdict.txt).

The RTL is frozen at commit db4e792 (implementation plan, section 8.5).

2.1 What is signed off
----------------------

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

2.2 What is delivered
---------------------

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

2.3 Open items
--------------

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
