.. ============================================================================
.. design_review.rst -- review findings and the runs that cover them
.. ============================================================================

=========================
Polecat-MS design review
=========================

1 Method
========

The plan was reviewed against the requirements alone, by working concrete
cases through it: area and pin counts against the floorplan, timing budgets
across boundaries and corners, the clock and power plans, and the design's
own hazards. Only faults shown by a failing case are kept. A second reading
of the plan against the requirements gave rows S1 to S6. The plan and the
interface datasheet were fixed before the RTL was written.

2 Findings
==========

Each finding is listed below with its failing case, its severity, the fix
and what covers it: a testbench run (``+test=NAME``), a script of the
project, a sign-off check or a run record. Where a row is covered only in
part, the last column says what is missing. Figures are those of run r16,
the signed database (runs/r16_make_signoff.rst), whose ``make signoff``
ran the sign-off (``bench`` and ``gatesim`` run every ``+test`` named
below on the RTL and on the synthesised and final netlists) and the
project's steps named below, except where a row names another run.

.. list-table:: Review findings
   :header-rows: 1
   :widths: 5 8 30 27 30

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - high
     - Bumps alternate VDD and VSS on a 50 um grid, so each rail has one bump per 5,000 um2. At 2 to 2.7 W/mm2 a single
       feed point per bump gives about 5% static drop at 1.25 times full load, against 3%
     - Each bump feeds the M9 straps under a 16 um pad. Dense wide M8 and M9 mesh with a strap of each rail under every
       bump. Queue macros under a VDD and VSS bump pair. Drop analysis of the floorplanned grid before placement
     - Floorplan-stage drop analysis (``make drop``) on the bump grid in both alignments 25 um apart, with the
       estimate's currents scaled to the full-load power that the sign-off recorded, judged by ``make targets``
       (run r04 first). On r16's floorplan at 54.6 mW (the power that r16's sign-off recorded): 1.00% on VDD and
       1.02% on VSS at the sign-off's bumps, 1.40% and 1.39% with the grid shifted to four bumps a rail, against 2.4%.
       Sign-off ``ir`` on the routed full-load database against 2.4%: 1.21% on VDD and 0.96% on VSS, and 1.51% and
       1.21% at 1.25 times full load against 3% (``make power``), run r16
   * - R2
     - high
     - A control-port store write, read-back or BIST start during a flow enables a fifth store macro or hits a macro being
       read, and BIST data reaches rename
     - The store wrapper grants its port to one user. Store access, patch writes and BIST start are refused with ERROR
       unless decode is disabled and the block is empty. Assertion on the four-macro rule
     - ``+test=boot_patch`` (store commit, read-back, patch write and BIST start during a 64-line flow, with a flow
       stalled by a full queue and with micro-ops waiting for credits, each refused and the stream unchanged). The
       four-macro assertion in ``microcode_store`` in every RTL run of the bench. ``make power`` on the final
       netlist of run r16: 1.95 store macros enabled per cycle on average at full load and none in the other
       workloads, and at most four enabled at any edge in each of the eleven bench runs, ``boot_patch`` and ``bist``
       among them
   * - R3
     - high
     - Each end of the toggle handshake was reset only by its own domain. A fabric reset after an odd number of transfers
       replays the last command. A core reset during a waiting access ends it with OKAY and stale data
     - Each reset is synchronised into the other domain. Both ends are held in reset while either reset is asserted. A
       core-side access during a core reset ends with ERROR
     - ``+test=fab_reset`` (resets in a data phase after an odd and after an even number of transfers and after a store
       commit, each followed by a read-back of decode enable, a patch entry, the holding register and the committed
       line, with an access waiting from the first cycle after the release). ``+test=core_reset`` (a read waiting when
       the reset falls ends with ERROR, writes from the first fabric cycle after the release, thirteen resets placed
       around one access). The four-state simulation (``make four-state``) on ``hreadyout`` and ``hresp``. In part:
       the odd and even transfer counts are run for the fabric reset only
   * - R4
     - high
     - ``dg_ready`` and ``rn_uop_valid`` came from synchronously reset registers, so a reset between edges let a group or
       six micro-ops transfer while the logic was already in reset
     - Both outputs pass one AND gate with the asynchronously asserted core reset
     - ``+test=core_reset`` (reset 0.3 ns after an edge with traffic on both ports, both outputs checked low 0.05 ns
       later). The four-state simulation with both clocks stopped through each reset alone and both together
   * - R5
     - high
     - The flush cleared only the queue, the flow and the decode stages, so a pass in D2 or a line read at the flush edge
       reached rename after the flush
     - At edge F+1 the flush clears every stage from A to O and blocks that edge's captures
     - ``+test=flush`` (80 cases, ``bf_flush`` 0 to 9 edges after mixed, simple, template, short-flow and INT groups and
       0 to 29 edges into a 64-line flow, odd cases with a credit return at edge F, checked against the reference
       model). Every run ends with ``CREDITS`` read back at 48 once rename has returned all credits
   * - R6
     - high
     - No stall held program order for a template mid-group, more than six micro-ops in a group, two templates in a group,
       or six simple instructions with three simple decoders
     - Passes planned in D1 (interface datasheet, section 4.4), one per cycle. Registered holds on D2
     - ``+test=random`` (S S T3 S S S, S S S S S T3, S T2 S T2 S S and six simple, each followed by a full simple group,
       then 900 random groups with 30% templates) and ``+test=latency``, which holds the same groups. The whole bench at
       ``SIMPLE_DECODERS`` = 3 (``make -C tb bench-s3``, in CI)
   * - R7
     - medium
     - The single complex decoder serialises templates: T T T T S took 10 cycles and T T T T T M took 13
     - Templates skip the E register, and M1 goes straight to O when the queue is empty
     - ``+test=latency`` (58 groups from an empty block, T T T T S, T T T T T S and T T T T T M among them), whose
       largest latencies the limits judge: 8 and 11 cycles in run r16's sign-off (``goals``), against 9 and 12
   * - R8
     - medium
     - Four store columns with two 14 um channels did not fit the centre band
     - Backs of ways 1 and 2 abut, the loop logic sits in the two channels and north of the store, bands of 25%, 45% and 30%
     - The CI floorplan check (``make check-floorplan``: macro bands, orientation, spacing, rows beside macros,
       keep-outs, pins, and the placement density on the globally placed database, each band at most 0.55 of its
       rows and each 10 um bin at most 0.60). On run r17's global placement: decode 0.325, store 0.246 and queue
       0.357, densest bin 0.578 at the east edge. The density rules fail on the two crowded copies that
       ``tests/floorplan/crowd.tcl`` writes (one bin at 2.43, the store band at 0.70). The west strip stood at 0.58
       to 0.61 after global route in run r09 and was given a partial blockage (run r10)
   * - R9
     - medium
     - Port registers hang below different gates across 212 um, and the tree builder balances gated against free branches
       coarsely, against a port window of 30 ps
     - Input capture and output root gates at the same depth beside the root, and port registers padded to the mean
       arrival after the tree
     - The clock report (``tests/clock/clock_report.tcl``) of every ``core_clk`` port register against the mean at SS
       and FF, seen to fail on a moved register, and the sign-off ``clocks`` check with its port skew. Both pass in run
       r16 (``make clock-report`` in its ``make signoff``): port registers -25.0 to +10.9 ps from the mean at SS, none
       outside +-30 ps, and port skew 53.3 ps at SS against 58.8 ps (34.8 ps at FF). In run r12 both failed (113 port
       registers outside the window, one at 59.5 ps)
   * - R10
     - medium
     - In scan shift every clock gate opens, so all 14 macros are clocked with enables from shifting registers
     - ``scan_en`` forces every macro enable and write enable low in the wrappers
     - The scan shift simulation (``make scan-shift``) of the routed netlist, whose macro stand-ins count every enable
       that is high or unknown while ``scan_en`` is 1 (20 of 20 checks on run r16's hand-off netlist, 0 enables
       in 634 shift cycles). In part: the assertions in
       ``store_ram`` and ``queue_ram`` never see ``scan_en`` at 1, because the bench holds it at 0 and the scan
       simulation runs the netlist, which has no assertions
   * - R11
     - low
     - Counts in the plan were off (macro pins, AHB-Lite pins, unit total)
     - Corrected in the plan
     - None needed
   * - S1
     - high
     - Six micro-ops read at the flush edge are never presented, so rename never returns their credits. Eight such flushes
       leave no credit
     - Credits fall when O is loaded, so a read cancelled by the flush costs nothing
     - ``+test=credits`` (150 groups with flushes on 4% of cycles and random returns, then ``CREDITS`` read back at 48)
       and ``+test=flush``
   * - S2
     - high
     - The M1-to-O bypass was allowed with a queue read still in R, so two micro-ops reached O at one edge
     - The bypass also needs R empty
     - ``+test=credits`` (groups X and Y of one simple instruction each, accepted two edges apart with the credits used
       up, and two credits returned 2 to 9 edges after X)
   * - S3
     - high
     - The other domain's reset copy reached running logic with an asynchronous edge, so the ERROR response or the request
       toggle could be sampled differently by different registers
     - Each foreign reset copy passes two more flops on the receiving clock before running logic reads it
     - The sign-off ``crossings`` check, which passed in run r16, and ``+test=core_reset`` and ``+test=fab_reset`` for
       the behaviour around each release. In part: no simulation can show the failing case, which needs registers that
       sample one asynchronous edge differently, so the fix is covered by structure alone
   * - S4
     - high
     - BIST or a store write was accepted with micro-ops still in the queue or a microcoded instruction not yet started, so
       test patterns reached rename
     - Store access, patch writes and BIST start need decode disabled and the whole block empty. Setting decode enable during
       BIST is refused
     - ``+test=boot_patch`` (refusals with a flow stalled by a full queue and decode disabled, and with micro-ops waiting
       for credits). ``+test=bist`` (decode enable, a second start, store and patch writes refused during BIST)
   * - S5
     - medium
     - The fate of a group accepted at edge F+1 was undefined
     - Groups accepted up to and including F+1 are discarded, those from F+2 kept (interface datasheet, section 8.3)
     - ``+test=flush``, which fails unless its cases accept groups both at edge F+1 and at edge F+2
   * - S6
     - medium
     - ``hreadyout`` had no reset value, so a transfer in the first cycle after a fabric reset could be taken and lost
     - ``hreadyout`` is low while the slave's fabric reset copy is asserted, and the interconnect must follow it
     - ``+test=fab_reset`` (an access waiting from the first cycle after each release, ``hreadyout`` checked to rise
       after the third fabric edge). The four-state simulation on ``hreadyout``

The checks that cover R1 (the floorplan drop estimate and the sign-off
``ir`` check) and R9 (the port registers against the mean) failed in run
r12 and pass on r15 and r16. Every covering run named above ran on run
r16's signed database or its netlists, inside its ``make signoff``: the
sign-off's ``bench``, ``gatesim`` (the BIST test among them,
runs/r16_bist.rst), ``faults``, ``crossings``, ``clocks`` and ``ir``, and
the project's ``make power``, ``make scan-shift``, ``make targets``,
``make clock-report`` and four-state simulation. The four-state simulation,
the floorplan check and the bench at three simple decoders also pass in
CI.

3 Review of the release 1.1 changes
===================================

The clock tree, the spare cells and the two timing models of release 1.1
changed the plan (implementation plan, sections 10.4 and 10.5, and the
integration notes, section 11). That part of the plan was read against the
requirements alone, by working cases through it, and gave rows T1 to T6.
The figures in the failing cases are hand estimates from that reading. The
last column says what covers each row now and what is still missing.

.. list-table:: Review findings on release 1.1
   :header-rows: 1
   :widths: 5 8 30 27 30

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - T1
     - high
     - A hold check at the chip against the early model reads the block's capture clock early, as the early
       derate gives it, where the safe hold arc takes the capture clock late and the data early. Bounding the early
       model's arcs to be no later than flat early timing then accepts hold arcs that are short by about 10% of the
       insertion
     - Each kind of arc is bounded on its own side: clock to output late in the late model and early in the early one,
       setup arcs with late data and an early clock, hold arcs with early data and a late clock. The read-back compares
       each setup and hold arc with the flat check and fails a hold arc more than 2 ps under it
     - The read-back (``make views-check``), which judges the late model's clock-to-output arcs against the flat
       latest change and the early model's against the flat earliest change at 13 loads from 1.44 to 92.16 fF, the
       early model's hold checks against the flat hold checks, and every input's setup and hold constraint in both
       models against the flat check at nine input transitions from 5 to 80 ps, and fails beyond 2 ps on the unsafe
       side. On run r21's views 19 of 19 pass, no point more than 0.01 ps unsafe, and write_timing_model's own late
       model fails at every corner. On run r23's final database, on run r25's (run r26) and on run r28's, whose
       ``make signoff`` built and read back the tables, 19 of 19 pass with the constraint tables, no point more than
       0.02 ps unsafe, and r23's single values fail at SS by up to 30.95 ps at 80 ps (integration notes, section 10)
   * - T2
     - medium
     - The eight store macro gates hang on register leaves beside their macros, on both sides of a root in the middle of
       the block, so about 335 ps of each store clock is not shared with the others. The 5% derates on that part
       (about 33 ps) exceed what the next-address loop keeps for skew (section 4)
     - Clock the eight store gates from one branch north of the store, or add the derate on the unshared path to the
       loop's budget
     - The sign-off ``slack`` check at SS on the routed database, which times the loop with propagated clocks, derates
       and reconvergence pessimism removed (release 1.0: +33.3 ps at SS, run r18; release 1.1: +109.5 ps at SS, run r25,
       whose worst setup path at SS is this loop; release 1.1.1: +105.3 ps on the loop at SS, ``u_complex/entry_q[8]``
       to store macro 6's address, run r28). The clock report (``make clock-report``) lists the store gates' clock
       arrivals and their common point: on run r28's final database (runs r23 and r25 alike) the eight gates share no
       clock cell below the ``core_clk`` port and are clocked at 317.0 to 338.7 ps at SS over 14 or 15 cells, so the
       derates act on the whole insertion, as the row expects
   * - T3
     - medium
     - The 40 spare flip-flops have their clock tied low and no fanout. The timing setup check, the unconstrained
       endpoint check, equivalence and the scan counts could each read them as faults, and a dont_touch tie net that
       drives 21 inputs cannot be repaired for fanout
     - Name the spares in every check that sees them with a written reason, count them apart from the scan chains, and
       keep each tie net within the fanout limit
     - The place stage's timing setup check, which passed with the spares; the sign-off ``structure`` and ``equiv``
       checks on the tree database and ``constrained`` on the placed one, and the floorplan check's ``spare_flops``
       rule, which fails a spare flop whose clock leaves its tie. The final databases of runs r23, r25 and r28 carry the
       spares, and their sign-off passes every check, electrical's fanout limit among them, without an ``[[allow]]``
       entry
   * - T4
     - medium
     - A spare flip-flop used in a fix may be clocked from the nearest leaf of another gate, which is closed when the
       fixed logic needs its edge, and it stays outside the scan chains
     - Clock a used spare from a leaf of the gated net that the patched RTL gives the register, and rerun hold, setup and
       the bench on the fixed netlist
     - Open: a procedure in the integration notes, section 11, and the fix's own sign-off configuration, as the
       requirements give for an ECO. No ECO has been made
   * - T5
     - low
     - A metal-only fix changes the arcs of the ports that it touches, and the timing models of the main flow go stale
     - The fix's target rebuilds both models at each corner and reruns the read-back
     - Open: no ECO has been made
   * - T6
     - low
     - The spare groups keep their start point 1.5 um from every macro, not their whole box, so a group next to a queue
       column can reach into the macro's 0.5 um halo
     - Keep every spare cell's box 1.5 um from every macro outline
     - The sign-off ``placement`` and ``macros`` checks and the place stage's ``check_placement``, which passed on the
       placed and tree databases with the spares, and ``make targets``, whose ``spare_clearance`` rule holds every
       spare cell's box 1.5 um from every macro outline. The place stage keeps each group's whole box clear, and release
       1.1.1 (run r28) passes the rule with 2.094 um at the nearest (``spare_queue_3_ao22``). Release 1.1 (run r25),
       placed before that change, fails it: ``spare_bist_0_flop`` lies 0.726 um from store macro 7
