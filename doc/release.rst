.. ============================================================================
.. release.rst -- Polecat-MS release notes
.. ============================================================================

==============================
Polecat-MS release notes
==============================

1 Release 1.1.3
===============

Release 1.1.3 corrects three rows of the decode table whose micro-ops did
not carry the meaning of the x86 instruction in 64-bit mode (interface
datasheet, sections 4.2 and 4.3), and lays the block out again from the
changed RTL. The ports, the micro-op format, the microcode store and its
image, the patch table, the constraints, the flow and every limit are
those of release 1.1.2. Release 1.1.3 is commit 18421b3. Run r31
(runs/r31_release.rst) built it from an empty build folder on a clean
clone, by ``make gds`` at commit f1fc43f, whose RTL, constraints and flow
are those of 18421b3, and then ``make signoff`` at commit 18421b3
(section 1.3). Its sign-off reads **SIGNOFF PASS** (29
passed), as does ``--release`` (30 passed, mutants 29 of 30 against 85%;
runs/r31_release_verdict.txt). Full-load cell power, 10.100 mW against the
release 1.1 target of 9.97 mW, misses its target, and ``make
clock-report`` fails on one register by 0.5 ps (section 1.4).

1.1 Changes
-----------

- RET (C3h) loaded its return address from [RSP] and left RSP unchanged,
  so after every return the stack pointer stood 8 below the caller's. It
  now pops the address into the temporary register t and jumps to t.
- CALL r/m with RSP as its register (FFh /2, ``mod`` 3, ``rm`` 4) pushed
  the return address before reading its target, and so jumped to the
  lowered stack pointer. It now copies RSP to t ahead of the push and
  jumps to t, three micro-ops (class T3). CALL through any other register
  keeps its two.
- MOVS (A4h, A5h) and STOS (AAh, ABh) without rep were templates that
  stepped RSI and RDI with an ALU ADD. The add set the flags, worked at
  the element's size, so that a byte step did not carry into the rest of
  the pointer and a doubleword step cleared its upper half, and stepped
  up whatever the direction flag. The decoder cannot see that flag, so
  every string form is now microcoded. MOVS starts the flow at 0C0h and
  STOS the flow at 100h, with or without rep, and the flow tells the two
  apart by the parent's ``rep`` bit (condition 0). Microcode loaded at
  these entry points must serve the forms without rep as well. The forms
  with 67h, and MOVS with FS or GS, still start the undefined-opcode flow.
- No row of the table now gives four micro-ops. The complex decoder and
  D1 keep room for a fourth template micro-op (class T4), which no
  instruction sets.
- Bench. The latency run ends with 18 groups that hold these forms, each
  alone in slot 0 from an idle block, whose micro-ops are written out by
  hand; 14 of them fail on the RTL of release 1.1.2 (verification,
  section 8). The reference model, its unit tests and the generated cases
  follow the new rows; the microcode image and patch tables are
  unchanged.
- ``make signoff`` writes the views' sessions three at a time.

The bench gives 6.0 and 4.0 micro-ops per cycle and latencies of 8 and 11
cycles, as before.

1.2 Figures against release 1.1.2
---------------------------------

The table gives each release 1.1 target against runs r30 and r31. The
full-load, simple-only and idle cases were regenerated with the decode
rows, so the power figures of the two runs rest on different workloads.

=================================================  ================  ===========  ===========
Figure                                             1.1 target        1.1.2 (r30)  1.1.3 (r31)
=================================================  ================  ===========  ===========
Full-load cell power at TT, clock tree included    at most 9.97 mW   9.914 mW     10.100 mW
Register clock-pin slew at TT                      at most 54 ps     48.1 ps      37.9 ps
Port-register skew of core_clk, worst corner       at most 52.9 ps   30.3 ps      30.5 ps
Sequencer simple-only against full load            at most 9%        6.4%         8.7%
Idle cell power against full load                  at most 15%       8.6%         9.2%
Setup at SS, ``func`` and ``shift``                at least +25 ps   +43.2 ps     +45.6 ps
Hold at FF, ``func`` and ``shift``                 at least +10 ps   +16.0 ps     +16.0 ps
=================================================  ================  ===========  ===========

Other figures of both runs follow.

=============================  ======================  =====================  =====================
Figure                         Limit                   1.1.2 (r30)            1.1.3 (r31)
=============================  ======================  =====================  =====================
Setup slack, SS / TT / FF      0                       +43.2 / +210.2 /       +45.6 / +215.5 /
                                                       +287.1 ps              +292.8 ps
Hold slack, SS / TT / FF       0                       +41.6 / +29.5 /        +47.1 / +31.8 /
                                                       +16.0 ps               +16.0 ps
Port register skew, SS/TT/FF   58.8 ps                 30.3 / 24.2 / 20.7 ps  30.5 / 21.1 / 24.0 ps
Mean insertion, skew at SS     (reported)              361.9 ps, 83.7 ps      346.6 ps, 90.9 ps
Worst slew                     320 ps                  294 ps SS              279 ps SS
Static IR drop VDD / VSS       2.4% (3% at 1.25x)      1.21% / 0.97%          1.18% / 0.94%
Full-load power *              (reported)              54.27 mW               53.07 mW
Simple-only, idle power *      (reported)              36.37, 25.46 mW        36.34, 25.53 mW
Cells, simple-only and idle    (reported)              11.767, 0.852 mW       11.738, 0.926 mW
SLVT share                     32%                     2.1% (1,084 of         1.9% (962 of
                                                       51,267)                50,741)
Cells at synthesis, placed     about 48,000            41,340, 51,267         41,326, 50,741
Starting utilization           48%                     47.71%                 47.72%
Die area                       27,100 um2              27,083 um2             27,083 um2
=============================  ======================  =====================  =====================

Figures marked * rest on the macros' typical-only views and the
specification's adder, so they are estimates. The block's full-load total
is lower than in run r30 because the regenerated full-load case enables
fewer store macros (1.82 a cycle against 2.04), while the cells take
0.186 mW more: the clock tree 0.080 mW, and u_input, u_steer and the
simple decoders 0.148 mW, against 0.061 mW less in the sequencer, store
and merge.

1.3 Build and verdicts
----------------------

Run r31 ran ``make gds`` from 21:48 UTC on 2026-12-24 on a clean clone of
commit f1fc43f. Commits 670f3ef and 18421b3 were pulled into the clone
during the tree repair; they change bench cases, documents and the views'
rule of ``make signoff``, and no input of a layout stage. The layout took
15,734 s (4 h 22 min), of which the three routes of every net took
8,597 s. ``make signoff`` then ran on that build folder from 02:10 UTC,
found the layout up to date, and gave the steps below
(``build/signoff/status``).

.. code-block:: text

   layout       passed       0 s
   four-state   passed       1 s
   power        FAILED     814 s
   signoff      passed    1208 s
   views        passed    1344 s
   targets      passed     152 s
   clock-report FAILED      93 s
   views-check  passed    1212 s
   scan-shift   passed      26 s

The sign-off step passes 29 checks with the lock among them (frozen,
antenna, rebuilt, levels and record not applicable). ``make power`` passes
34 of its 35 rules and fails the release 1.1 target of full-load cell
power; ``make targets`` passes its 17. The views took 1,344 s and their
read-back 19 of 19 (0.00 ps on the unsafe side at SS, TT and FF); scan shift on the routed netlist passed 20 of 20.

1.4 Open items
--------------

- Full-load cell power is 10.100 mW against the release 1.1 target of
  9.97 mW, after one build. The trim stage keeps 50 ps of setup at SS and
  left 3,102 LVT and 962 SLVT cells; whether the regenerated workload or
  the layout gave the rise over run r30 was not separated.
- ``make clock-report`` fails on ``u_input/g_entry[1].length_q[9]``,
  30.5 ps before the mean at SS against the project's window of 30 ps
  (15.4 ps at FF). The trim stage found 10 port registers more than 25 ps
  early and swapped no clock cell for them. The specification's port
  register skew (58.8 ps) and the release target (52.9 ps) are met.
- The layout runs three routes of every net (8,597 s in run r31).
- The image's flows test the ``rep`` bit only on the path of A5h, so the
  bench cannot see ``rep`` for A4h, AAh and ABh at the ports.
- The forms taken to the undefined-opcode flow, RIP-relative and indexed
  addresses among them, are common in compiled code, and the throughput
  runs draw none of them.
- At a release the sign-off counts no extra bench, so the queue bank's
  write-gate mutant survives there.
- ``flow/hold_eco.tcl`` repeats about 35 lines of ``flow/eco.tcl``.
- The integration notes give release 1.1.1's (run r28's) figures for
  insertion delays, the models' read-back, spare cells and power by unit;
  they were not measured again on runs r30 and r31.
- Design review rows T4 and T5 are open, since no metal-only ECO has been
  made.

2 Release 1.1.2
===============

Release 1.1.2 is the RTL of release 1.1.1 laid out again by a flow that
changes after the detailed route, and it meets every target of release
1.1. The ports, the function, the micro-op format, the outline, the
microcode image and every limit are those of release 1.1.1. Release
1.1.2 is commit 061a9ad. Run r30 (runs/r30_release.rst) built it by
``make signoff`` from an empty build folder on a clean clone, which held
commit 061a9ad when every stage from the trim stage on and every sign-off
step ran (the stages before it are those of commit 2aa0092, whose flow
up to them is the same); the commits after 061a9ad change documents, run
records and the list of open items. Its sign-off reads **SIGNOFF PASS** (29 passed), as
does ``--release`` (30 passed, mutants 29 of 30 against 85%;
runs/r30_release_verdict.txt). ``make
clock-report``, the project's own check of the port registers against a
window of 30 ps, fails on one register by 0.3 ps (section 2.4).

2.1 Changes
-----------

- Routed ECO (implementation plan, section 10.4). A clock leaf whose
  register pins exceed the slew goal is split by copies of its own
  buffer, driven from the buffer's input, so that its registers stay at
  the tree's level; release 1.1.1 put a buffer below the leaf, one clock
  stage more, after the skew stage had judged the port registers. Hold is
  repaired to 25 ps on the extracted wires (13 ps before), since the
  ECO's route of every net took up to 12 ps of hold in run r28.
- Trim stage (new, ``10_2_trim``). On the routed ECO's database and
  extraction, by threshold swaps only, which keep every footprint, pin
  and wire: port registers more than 25 ps from the mean at SS get their
  clock cells swapped, in two rounds; every other cell with setup slack
  to spare goes one flavour slower, for power, pass by pass, and a pass is
  undone on any path that it takes under 50 ps of setup at SS or under
  the hold floor, and on any pin that it takes over an electrical limit.
- Hold stage (new, ``hold/10_1_eco`` and ``hold/10_eco``). The routed ECO
  repairs hold on the previous route's extraction, where the nets that it
  changes keep their old parasitics. The hold stage repairs hold to 15 ps
  on the trimmed database with the ECO route's own extraction, and the
  ECO's route script routes the block again. ``make finish`` starts from
  ``hold/10_eco``.

2.2 Figures against release 1.1
-------------------------------

=================================================  ================  ===========  ===========  ===========
Figure                                             1.1 target        1.1 (r25)    1.1.1 (r28)  1.1.2 (r30)
=================================================  ================  ===========  ===========  ===========
Full-load cell power at TT, clock tree included    at most 9.97 mW   9.907 mW     10.233 mW    9.914 mW
Register clock-pin slew at TT                      at most 54 ps     38.5 ps      47.9 ps      48.1 ps
Port-register skew of core_clk, worst corner       at most 52.9 ps   23.8 ps      54.7 ps      30.3 ps
Sequencer simple-only against full load            at most 9%        7.8%         7.1%         6.4%
Idle cell power against full load                  at most 15%       10.0%        9.4%         8.6%
Setup at SS, ``func`` and ``shift``                at least +25 ps   +109.5 ps    +101.0 ps    +43.2 ps
Hold at FF, ``func`` and ``shift``                 at least +10 ps   +13.4 ps     +0.73 ps     +16.0 ps
=================================================  ================  ===========  ===========  ===========

=============================  ======================  =====================  =====================
Figure                         Limit                   1.1.1 (r28)            1.1.2 (r30)
=============================  ======================  =====================  =====================
Setup slack, SS / TT / FF      0                       +101.0 / +231.7 /      +43.2 / +210.2 /
                                                       +298.1 ps              +287.1 ps
Hold slack, SS / TT / FF       0                       +2.3 / +2.5 /          +41.6 / +29.5 /
                                                       +0.73 ps               +16.0 ps
Port register skew, SS/TT/FF   58.8 ps                 54.7 / 35.7 / 26.2 ps  30.3 / 24.2 / 20.7 ps
Mean insertion, skew at SS     (reported)              359.5 ps, 106.5 ps     361.9 ps, 83.7 ps
Worst slew                     320 ps                  242.9 ps SS            294 ps SS
Static IR drop VDD / VSS       2.4% (3% at 1.25x)      1.22% / 0.97%          1.21% / 0.97%
Full-load power *              (reported)              54.59 mW               54.27 mW
Simple-only, idle power *      (reported)              36.85, 25.57 mW        36.37, 25.46 mW
Cells, simple-only and idle    (reported)              12.246, 0.960 mW       11.767, 0.852 mW
SLVT share                     32%                     12.9% (6,525 of        2.1% (1,084 of
                                                       50,400)                51,267)
Cells at synthesis, placed     about 48,000            41,340, 50,400         41,340, 51,267
Starting utilization           48%                     47.71%                 47.71%
Die area                       27,100 um2              27,083 um2             27,083 um2
=============================  ======================  =====================  =====================

Figures marked * rest on the macros' typical-only views and the
specification's adder, so they are estimates. Setup at SS is lower than
in release 1.1.1 because the trim stage spends slack above its floor of
50 ps on slower flavours: 16,720 cells went one flavour slower, and the
SLVT share fell from 12.9% to 2.1%. The hold stage's route then took
setup from +50.1 to +43.2 ps; the change on that path through the route
was not traced. The worst slew rose from 242.9 to 294 ps, inside the
320 ps limit, with the slower flavours.

2.3 Build and verdicts
----------------------

Run r30 ran ``make signoff`` from 14:36 UTC on 2026-12-24; the layout
step took 16,234 s (4 h 30 min), of which the three routes of every
net (the detailed route, the routed ECO's and the hold stage's) took
8,974 s. The steps (``build/signoff/status``):

.. code-block:: text

   layout       passed   16234 s
   four-state   passed       2 s
   power        passed     813 s
   signoff      passed    1236 s
   targets      passed     148 s
   clock-report FAILED      80 s
   views        passed    3060 s
   views-check  passed     879 s
   scan-shift   passed      26 s

The views' read-back passes 19 of 19 (0.00 ps on the unsafe side at SS,
TT and FF), scan shift on the routed netlist 20 of 20. The sign-off step
passes 29 checks with the lock among them (frozen,
antenna, rebuilt, levels and record not applicable), ``make power`` its
35 rules and ``make targets`` its 17, every release 1.1 target among
them. Release 1.1.2 is rebuilt from its commit on a clean clone by
``make signoff`` from an empty build folder, as section 4.7 gives for the
earlier releases.

2.4 Open items
--------------

- ``make clock-report`` fails on ``u_queue/rn_uop[365]``, 30.3 ps before
  the mean at SS against the project's window of 30 ps (20.7 ps at FF).
  The routed ECO split the clock leaf ``clkbuf_leaf_31_u_queue/_07128_``
  by copies of its buffer, of the leaf's size, and this register is
  alone on one of them, so it sees a lighter load than the leaf's 12
  sinks; the trim stage took that copy to RVT, the slowest flavour, and
  the copy's parent also clocks registers after the mean. The ECO does
  not size a copy by its load. The specification's port register skew
  (58.8 ps) and the release target (52.9 ps) are met at 30.3 ps.
- The hold stage's route took 6.9 ps of setup at SS from the trim
  stage's figure on the path from ``u_input/head_q`` into ``u_steer``;
  the trim stage's floor of 50 ps held it above the target.
- The routed ECO, the hold stage and their two routes of every net run
  one after the other (8,974 s of routes in run r30).
- The string templates add the element size to RSI and RDI, the x86
  meaning only while the direction flag is clear.
- The forms taken to the undefined-opcode flow, RIP-relative and indexed
  addresses among them, are common in compiled code, and the throughput
  runs draw none of them.
- At a release the sign-off counts no extra bench, so the queue bank's
  write-gate mutant survives there.
- ``flow/hold_eco.tcl`` repeats about 35 lines of ``flow/eco.tcl`` (the
  record of cells and nets before the repair, the incremental global
  route and the held detailed placement), which are not shared, to keep
  ``flow/eco.tcl`` as it was when run r29's routed ECO was checked.
- The integration notes give release 1.1.1's (run r28's) figures for
  insertion delays, the models' read-back, spare cells and power by unit;
  they were not measured again on run r30.
- Design review rows T4 and T5 are open, since no metal-only ECO has been
  made.

3 Release 1.1.1
===============

Release 1.1.1 corrects the decoding of x86 forms that release 1.1 turned
into micro-ops of another meaning, a steering assertion that fired after
power-up, and the slew margin of the routed ECO. The ports, the micro-op
format, the outline, the microcode image and every limit are those of
release 1.1. Release 1.1.1 is commit 29a8d59. Run r28
(runs/r28_release.rst) built its layout from commit e10acc0, which holds
the same RTL, constraints, flow and bench cases, and ``make signoff`` on
that build folder reads **SIGNOFF PASS** (28 passed), as does
``--release`` (29 passed; runs/r28_release_verdict.txt). Setup, the
clock-pin slew, idle and sequencer power meet their release 1.1 targets.
Hold at FF, the port-register skew and full-load cell power miss theirs
and stand as open items (section 3.4).

3.1 Changes
-----------

- Decoding (interface datasheet, sections 4.1 to 4.3). The forms whose
  meaning no 64-bit micro-op can carry start the undefined-opcode flow at
  000h, as every instruction outside the table does: RIP-relative,
  absolute (a SIB base of 5 with ``mod`` 0) and indexed addresses, 67h
  addressing, FS and GS bases (LEA aside), F0h LOCK, the AH to BH byte
  registers, MOV r64,imm64 (REX.W B8h+r), 90h with REX.B (XCHG) and the
  word forms of MOVZX and MOVSX. D1 reads REX, REX.X and these prefixes
  from the prefix bytes, which the prefix summary does not carry.
  CMP r/m,r with a memory operand is a two-micro-op template that loads
  the memory operand first. PUSH, POP, PUSH r/m and the POP of LEAVE take
  ``size`` 1 under 66h without REX.W. The Iz immediate has four bytes
  whenever REX.W is set.
- Steering assertion. The check that at most one complex instruction is
  picked holds only while D1 is valid, as the check above it does, since
  it reads registers without reset.
- Routed ECO. It repairs slews to 30% under the limit, the margin of the
  global route, from one setting in ``flow/common.tcl`` (15% before),
  since its own route wires every signal net again.
- Tests. The random run's review groups hold 47 encodings of these forms
  and of forms beside them, each in every slot, and fail on release
  1.1's RTL. ``make power-up`` runs the block from random register values
  with its assertions for 32 seeds (verification, sections 3 and 7).
- Documents. The interface datasheet and the integration notes state the
  reset width in cycles of both clocks, the refused ``STORE_CMD`` write
  during BIST, credit and ``CREDITS`` timing, the byte forms, the group
  offered across a flush, a stopped ``fab_clk``, the BIST flags while
  BIST runs and ``dg_ready`` after ``CTRL.decode_enable`` is cleared.
- Spare cells. The place stage keeps each spare group's whole box at
  least 1.5 um from every macro, which ``make targets`` holds
  (``spare_clearance``), and the timing models carry the input setup and
  hold checks as tables of the input transition (integration notes,
  section 4.2). Both were on the main branch after release 1.1 and are
  built here for the first time.

3.2 Figures against release 1.1
-------------------------------

The table gives the targets of release 1.1, which release 1.1.1 keeps,
with the figures of both releases.

=================================================  ================  ===========  ===========
Figure                                             1.1 target        1.1 (r25)    1.1.1 (r28)
=================================================  ================  ===========  ===========
Full-load cell power at TT, clock tree included    at most 9.97 mW   9.907 mW     10.233 mW
Register clock-pin slew at TT                      at most 54 ps     38.5 ps      47.9 ps
Port-register skew of core_clk, worst corner       at most 52.9 ps   23.8 ps      54.7 ps
Sequencer simple-only against full load            at most 9%        7.8%         7.1%
Idle cell power against full load                  at most 15%       10.0%        9.4%
Setup at SS, ``func`` and ``shift``                at least +25 ps   +109.5 ps    +101.0 ps
Hold at FF, ``func`` and ``shift``                 at least +10 ps   +13.4 ps     +0.73 ps
=================================================  ================  ===========  ===========

Other figures of both releases follow. The block's totals rest on the
macros' typical-only views and the specification's adder, so they are
estimates and move only by the cells.

=============================  ======================  =====================  =====================
Figure                         Limit                   1.1 (r25)              1.1.1 (r28)
=============================  ======================  =====================  =====================
Setup slack, SS / TT / FF      0                       +109.5 / +244.2 /      +101.0 / +231.7 /
                                                       +311.1 ps              +298.1 ps
Hold slack, SS / TT / FF       0                       +12.9 / +13.8 /        +2.3 / +2.5 /
                                                       +13.4 ps               +0.73 ps
Port register skew, SS/TT/FF   58.8 ps                 23.8 / 16.3 / 14.1 ps  54.7 / 35.7 / 26.2 ps
Mean insertion, skew at SS     (reported)              327.7 ps, 79.2 ps      359.5 ps, 106.5 ps
Worst slew                     320 ps                  266.7 ps SS            242.9 ps SS
Static IR drop VDD / VSS       2.4% (3% at 1.25x)      1.19% / 0.97%          1.22% / 0.97%
Full-load power *              (reported)              53.44 mW               54.59 mW
Simple-only, idle power *      (reported)              36.41, 25.60 mW        36.85, 25.57 mW
Cells, simple-only and idle    (reported)              11.803, 0.995 mW       12.246, 0.960 mW
SLVT share                     32%                     11.2% (5,358 of        12.9% (6,525 of
                                                       47,677)                50,400)
Cells at synthesis, placed     about 48,000            40,553, 47,677         41,340, 50,400
Starting utilization           48%                     47.46%                 47.71%
Spare cell clearance           (project, 1.5 um)       0.726 um               2.094 um
Die area                       27,100 um2              27,083 um2             27,083 um2
=============================  ======================  =====================  =====================

Setup at SS stays above its target, and the starting utilization now
lies inside its band, since the decode checks add about 800 cells at
synthesis. Three targets are missed. The routed ECO split two clock
leaves by slew after the skew stage, so 12 port registers reach their
clock 37.7 to 54.7 ps after the mean at SS, and ``make clock-report``
finds 17 outside the project's window of 30 ps. Hold at FF is +0.73 ps on
a scan input path (``g_simple[4].u_simple/src1_q[1]`` to
``u_control/store_wdata[19]``) after the ECO's route of every net, while the
ECO repairs hold to 13 ps on the routed wires before that route. Cell power at full load rises
by 0.326 mW: the steering unit takes 1.384 mW against 1.328 mW, the 90
port register pads 0.262 mW against 36 pads and 0.150 mW, and the hold
buffers 0.283 mW against 0.239 mW (runs/r28_power_breakdown_final.txt).

3.3 Build and verdicts
----------------------

Run r28 built the layout by ``make gds`` from an empty build folder on a
clean clone of commit e10acc0, from 03:01 to 06:25 UTC on 2026-12-24, and
``make signoff`` on the same folder then found the layout up to date and
ran the other eight steps from 06:25 (to 07:28, 1 h 3 min). Commits after
e10acc0 change documents, run records and the power report's reading of
a rounding-level negative cell power, and no input of the layout. Its
sign-off reads **SIGNOFF PASS** (28 passed; lock, frozen, antenna,
rebuilt, levels and record not applicable). Six of its nine steps pass: the views (2,920 s),
their read-back (19 of 19, 835 s), scan shift on the routed netlist
(25 s), the sign-off (1,250 s) and the four-state simulation. The targets
fail on the three release targets of section 3.4, the clock report on 17
port registers outside 30 ps of the mean, and ``make power`` on a parse
error of its own report, which commit 29a8d59 mends; run again on the
same power runs, the report passes 34 of 35 rules and fails the
full-load cell power target. The stage times
of the layout follow.

=====================================  ==========
Stage                                  Time (s)
=====================================  ==========
Floorplan, scan swap and grid          60.2
Global placement                       204.8
Scan stitch and placement              80.1
Clock tree                             637.0
Tree repair                            1,054.3
Global route                           2,864.6
Detailed route                         2,909.8
Skew stage                             236.1
Routed ECO repair                      252.2
Routed ECO route (every signal net)    3,404.0
Finish                                 120.7
=====================================  ==========

The global route stage was stopped once a minute after its start and run
again from the tree database, so its time is that of the second run. Release 1.1.1 is rebuilt from commit 29a8d59 on a clean clone by
``make signoff`` from an empty build folder, as section 4.7 gives for the
earlier releases.

3.4 Open items
--------------

The open items of release 1.1.1 are listed below.

- Hold at FF is +0.73 ps against the target of +10 ps. The worst path is
  a scan input, ``g_simple[4].u_simple/src1_q[1]`` to
  ``u_control/store_wdata[19]/SI``, whose capture clock is 39 ps after its
  launch. The routed ECO repaired hold to 13 ps on the routed wires, and
  no stage after its route of every net repairs hold again.
- The port-register skew is 54.7 ps at SS against the target of 52.9 ps
  and the specification's 58.8 ps. The routed ECO split two clock leaves
  by slew after the skew stage, which put 11 of ``u_queue/rn_uop[359]`` to
  ``[381]`` and ``rn_uop[14]`` 37.7 to 54.7 ps after the mean, and
  ``make clock-report`` fails on 17 port registers outside 30 ps.
- Cell power at full load is 10.233 mW against the target of 9.97 mW.
- The string templates add the element size to RSI and RDI, the x86
  meaning only while the direction flag is clear.
- The forms taken to the undefined-opcode flow, RIP-relative and indexed
  addresses among them, are common in compiled code, and the throughput
  runs draw none of them.
- At a release the sign-off counts no extra bench, so the queue bank's
  write-gate mutant survives there.
- The routed ECO routes the whole block again (3,404 s in r28).
- Design review rows T4 and T5 are open, since no metal-only ECO has been
  made.

4 Release 1.1
=============

Release 1.1 keeps the function, the outline and every limit of release
1.0. It changes the clock tree, the cells of the repair stages and the
hand-off views, adds spare cells and a skew stage, and removes 31
flip-flops that held a constant. Release 1.1 is commit 8405ec9. Run r25
(runs/r25_release.rst) built it by one ``make signoff`` from an empty
build folder on a clean clone of that commit, and the sign-off of its
database reads **SIGNOFF PASS** (28 passed), as does ``--release``
(29 passed). Every target of release 1.1 is met. The starting
utilization is missed and stands as an open item with its figure and
cause (section 4.5). A first build of release 1.1, run r23 at commit
3d3048c, also read SIGNOFF PASS, after a second pass, and missed the
setup and hold targets (section 4.6).

4.1 Changes
-----------

The changes and their reasons are listed below.

- Clock tree (implementation plan, section 10.4; runs r20 and r22).
  Release 1.0's tree was 27% of full-load cell power, every level a
  BUFx12f in LVT, the leaves of at most 12 register pins carried dummy
  loads, and the balancing chains on the ungated clock drew power in
  every workload. The leaves are now BUFx4f without dummy loads, every
  clock gate is an ICGx2 in LVT in place of an ICGx1 in RVT,
  balancing-chain buffers within 6 um of their load are BUFx2, with the
  chain shortened to keep its end's arrival, and the port register pads
  are BUFx4f, since the BUFx2 pads gave release 1.0's worst register
  clock-pin slew.
- Power recovery. After setup repair the tree's repair stage moves cells
  off the critical paths to smaller sizes and higher thresholds with a
  setup margin of 60 ps at SS, then repairs the slews that this leaves.
- Setup margin. The global route repairs setup to 50 ps at SS in place of
  25 ps, on signal wires 1.25 times the platform's resistance and
  capacitance, since run r21 lost 41 ps and run r23 58 ps between the
  global route's estimates and the extracted wires, mostly at x1 drivers
  on long nets (run r24).
- Port registers. The tree stage, the skew stage and the clock report
  count the port registers as the sign-off does, every input but the
  clocks and ``scan_en`` and every output, so the scan chain ends are
  balanced too. The tree stage finds the balancing chains below a unit's
  clock gate by their prefixed names. In run r23 four sequencer chain ends
  were left 63.3 ps after the mean at SS (run r25, section 2).
- Outline. The floorplan keeps the outline frozen with the RTL (core
  202.50 x 126.63 um, die 206.82 x 130.95 um). Run r21's floorplan had
  sized the core from the smaller netlist and moved the die off the
  bumps.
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
- Routed ECO. The detailed router of this OpenROAD keeps the wires of only
  the nets that it routes, so the routed ECO routes every signal net
  again from its guides and stops on any net left unwired. It repairs
  setup to 30 ps and hold to 13 ps on the extracted wires, above the
  targets of +25 and +10 ps by what its own route may change. Ahead of it, a skew stage swaps the clock
  cells of port registers more than 25 ps after the mean at SS to SLVT,
  which keeps the routed wires (``flow/skew_eco.tcl``), and the ECO then
  repairs the hold that the swaps take.
- Timing models. Each corner has a late and an early model. The model
  writer's output is the template, and the clock-to-output tables of
  both are measured again on the flat netlist with the block's derates,
  from the latest and the earliest path, at every load. ``make
  views-check`` judges both at 13 loads and fails beyond 2 ps on the
  unsafe side (integration notes, sections 4.2 and 10). The input setup
  and hold checks are the writer's single values (section 4.5).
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

4.2 Figures against release 1.0
-------------------------------

The targets of release 1.1 are the project's own, judged by ``make power``
and ``make targets`` on the final database against release 1.0's figures
of run r18. The table gives both releases side by side, with the first
build of release 1.1, run r23, beside them.

=================================================  ================  ===========  ===========  ===========
Figure                                             1.1 target        1.0 (r18)    1.1 (r25)    r23
=================================================  ================  ===========  ===========  ===========
Full-load cell power at TT, clock tree included    at most 9.97 mW   11.076 mW    9.907 mW     9.841 mW
Register clock-pin slew at TT                      at most 54 ps     59.7 ps      38.5 ps      37.5 ps
Port-register skew of core_clk, worst corner       at most 52.9 ps   53.1 ps      23.8 ps      34.1 ps
Sequencer simple-only against full load            at most 9%        9.8%         7.8%         7.6%
Idle cell power against full load                  at most 15%       11.7%        10.0%        9.5%
Setup at SS, ``func`` and ``shift``                at least +25 ps   +33.3 ps     +109.5 ps    +1.8 ps
Hold at FF, ``func`` and ``shift``                 at least +10 ps   +10.5 ps     +13.4 ps     +4.1 ps
=================================================  ================  ===========  ===========  ===========

Other figures of both releases follow. The block's totals rest on the
macros' typical-only views and the specification's adder, so they are
estimates and move only by the cells.

=============================  ======================  =====================  =====================
Figure                         Limit                   1.0 (r18)              1.1 (r25)
=============================  ======================  =====================  =====================
Setup slack, SS / TT / FF      0                       +33.3 / +230.1 /       +109.5 / +244.2 /
                                                       +300.7 ps              +311.1 ps
Hold slack, SS / TT / FF       0                       +22.7 / +19.4 /        +12.9 / +13.8 /
                                                       +10.5 ps               +13.4 ps
Port register skew, SS/TT/FF   58.8 ps                 53.1 / 41.6 / 34.4 ps  23.8 / 16.3 / 14.1 ps
Mean insertion, skew at SS     (reported)              424.1 ps, 96.1 ps      327.7 ps, 79.2 ps
Worst slew                     320 ps                  269.3 ps SS            266.7 ps SS
Static IR drop VDD / VSS       2.4% (3% at 1.25x)      1.21% / 0.96%          1.19% / 0.97%
Full-load power *              (reported)              54.61 mW               53.44 mW
Simple-only, idle power *      (reported)              37.58, 25.90 mW        36.41, 25.60 mW
Cells, simple-only and idle    (reported)              12.974, 1.298 mW       11.803, 0.995 mW
SLVT share                     32%                     8.4%                   11.2% (5,358 of 47,677)
Cells at synthesis, placed     about 48,000            41,845, 49,176         40,553, 47,677
Starting utilization           48%                     47.95%                 47.46%
Die area                       27,100 um2              27,083 um2             27,083 um2
=============================  ======================  =====================  =====================

Against r23, setup at SS gains 107.7 ps from the repair on scaled wires
and the ECO's margin, and hold at FF 9.3 ps from the ECO's margin. The
setup repair on scaled wires swaps more cells to faster thresholds (SLVT
11.2% against 8.9%), so cell power at full load is 0.066 mW higher, 0.063
mW under the target.

4.3 Build and verdicts
----------------------

Run r25 built release 1.1 by ``make signoff`` from an empty build folder
on a clean clone of commit 8405ec9, from 06:19:55 to 08:48:23 UTC
(2 h 28 min 28 s, the layout step 7,943 s of it). Its sign-off reads
**SIGNOFF PASS** (28 passed; lock, frozen, antenna, rebuilt, levels and
record not applicable), and 8 of its 9 steps pass. The ``targets`` step
fails on the starting utilization alone (section 4.5), and every target
of release 1.1 passes in ``make targets`` and ``make power``. ``signoff
run signoff/polecat_ms.toml --release`` on the same build folder reads
**SIGNOFF PASS** (29 passed; runs/r25_release_verdict.txt).
The stage times of the layout follow.

=====================================  ==========
Stage                                  Time (s)
=====================================  ==========
Floorplan, scan swap and grid          54.3
Global placement                       228.6
Scan stitch and placement              67.2
Clock tree                             505.7
Tree repair                            541.3
Global route                           1,580.9
Detailed route                         2,186.7
Skew stage                             141.2
Routed ECO repair                      132.8
Routed ECO route (every signal net)    2,322.3
Finish                                 79.3
=====================================  ==========

The checks after the layout took 463 s (views), 129 s (read-back), 18 s
(scan shift), 812 s (sign-off), 97 s (targets), 56 s (clock report),
515 s (power) and 1 s (four-state simulation), in four groups side by
side. Release 1.0's ``make signoff`` took 3 h 37 min (r18).

4.4 Spare cells and timing models
---------------------------------

The 480 spare cells stand in 40 groups over the units (integration notes,
section 11), and the checks that see them, structure, equivalence,
crossings, placement, electrical, clocks, constraints, gate simulation,
LVS and routing, pass without an ``[[allow]]`` entry. On run r21's views
the late and early models lie no more than 0.01 ps on the unsafe side of
the flat timing at any of 13 loads from 1.44 to 92.16 fF, and the model
writer's own late model falls 27.8 ps short at 92.16 fF at SS. The
read-back of r25's views passes 19 of 19, with no check, arc or load
point of either model on the unsafe side of the flat timing (0.00 ps at
worst at SS, TT and FF).

4.5 Open items
--------------

The open items of release 1.1 are listed below, each with its figure
and cause.

- The starting utilization is 47.46% against 48% (within 0.5 points in
  ``make targets``). The outline was frozen with the RTL at 47.95%, and
  the smaller netlist of the narrowed RTL keeps it, since the chip's
  floorplan and the bumps are drawn to it.
- Cell power at full load is 9.907 mW, 0.063 mW under the target of
  9.97 mW. The setup repair on scaled wires took the SLVT share from
  8.9% to 11.2%.
- At a release the sign-off counts no extra bench, so the queue bank's
  write-gate mutant still survives there (29 of 30).
- The models' setup and hold checks are the writer's single values,
  which do not follow the chip driver's slew. At SS they lie up to 7.8 ps
  short of flat timing for a 20 ps input transition and 31.0 ps for
  80 ps (run r23's views). The main branch after the release writes them
  as tables of the input transition and judges them in the read-back
  (integration notes, section 4.2).
- The routed ECO routes the whole block again (39 min in r25), because
  the detailed router of this OpenROAD keeps the wires of only the nets
  that it routes.
- Design review rows T4 and T5 are open, since no metal-only ECO has been
  made. Row T6 is covered in part: a spare flip-flop of release 1.1 lies
  0.726 um from a macro against the 1.5 um that ``make targets`` now
  holds (``spare_clearance``). The place stage on the main branch keeps
  each group's whole box clear (1.824 um at the nearest on r25's scan
  database), which no build has taken past placement (design review,
  section 3).

4.6 Earlier builds r21 and r23
------------------------------

Run r21 (runs/r21_candidate.rst) was the first full build of the 1.1
changes, from commit b3e5678. Its routed ECO's route kept the wires of
only 66 of 49,451 nets, its die had shrunk off the bumps, and its routed
database read -17.6 ps of setup at SS and a sequencer share of 12.3%.
Each of these led to a change above.

Run r23 (runs/r23_release.rst) built commit 5091214 by ``make signoff``
from an empty build folder. Its sign-off failed on the port register skew
(63.3 ps at SS against 58.8 ps, four ``u_sequencer/row_q`` chain ends 63
ps after the mean, which the tree stage's port list left out). A skew
stage after the routed ECO (commit 6d3c4dd) brought them to 34.1 ps, and
a second ``make signoff`` on the same build folder read SIGNOFF PASS, as
did ``--release``. Commit 3d3048c named that build release 1.1 with
setup at +1.8 ps at SS and hold at +4.1 ps at FF, both under their
targets. Run r24 (runs/r24_setup_wires.rst) then repaired setup on scaled
wires (+78.0 ps extracted), and its skew stage, after the ECO's route,
took 36.5 ps of hold at SS with no stage after it to repair that. Run r25
counts the port registers as the sign-off does, runs the skew stage
ahead of the routed ECO and gives the ECO its margins.

4.7 Rebuilding releases 1.0 and 1.1
-----------------------------------

Either release is rebuilt from its commit on a clean clone, with ``git
checkout 41ca48a`` (release 1.0) or ``git checkout 8405ec9`` (release
1.1) and then ``make signoff`` from an empty build folder. Run r19
rebuilt release 1.0's layout from its commit, by ``make finish`` through
the detailed route, and its global route repeated r18's (setup +25.3 ps
at SS and the same hold buffer counts). Run r25 is release 1.1's build.

5 Release 1.0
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

5.1 What is signed off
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

5.2 What is delivered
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

5.3 Open items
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
