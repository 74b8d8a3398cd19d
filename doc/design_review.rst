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
and the test or run that covers it. Bench runs are named as ``+test=NAME``.

.. list-table:: Review findings
   :header-rows: 1
   :widths: 5 8 35 30 22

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
     - Floorplan-stage drop analysis with estimated currents, repeated with the bumps shifted 25 um in x and y. Sign-off
       ``ir`` on the routed full-load database against 2.4%
   * - R2
     - high
     - A control-port store write, read-back or BIST start during a flow enables a fifth store macro or hits a macro being
       read, and BIST data reaches rename
     - The store wrapper grants its port to one user. Store access, patch writes and BIST start are refused with ERROR
       unless decode is disabled and the block is empty. Assertion on the four-macro rule
     - ``+test=boot_patch`` (commit, read-back, patch write and BIST start during a 64-micro-op flow). Assertion in
       ``microcode_store`` in every run
   * - R3
     - high
     - Each end of the toggle handshake was reset only by its own domain. A fabric reset after an odd number of transfers
       replays the last command. A core reset during a waiting access ends it with OKAY and stale data
     - Each reset is synchronised into the other domain. Both ends are held in reset while either reset is asserted. A
       core-side access during a core reset ends with ERROR
     - ``+test=fab_reset`` after odd and even transfer counts with read-back. ``+test=core_reset`` with a waiting access.
       Four-state reset simulation on ``hreadyout``
   * - R4
     - high
     - ``dg_ready`` and ``rn_uop_valid`` came from synchronously reset registers, so a reset between edges let a group or
       six micro-ops transfer while the logic was already in reset
     - Both outputs pass one AND gate with the asynchronously asserted core reset
     - ``+test=core_reset`` (reset between edges with traffic on both ports). Four-state simulation with the clock stopped
       in reset
   * - R5
     - high
     - The flush cleared only the queue, the flow and the decode stages, so a pass in D2 or a line read at the flush edge
       reached rename after the flush
     - At edge F+1 the flush clears every stage from A to O and blocks that edge's captures
     - ``+test=flush`` (flush swept 0 to 9 cycles after acceptance, mid-flow, at a flow end, with a credit return)
   * - R6
     - high
     - No stall held program order for a template mid-group, more than six micro-ops in a group, two templates in a group,
       or six simple instructions with three simple decoders
     - Passes planned in D1 (interface datasheet, section 4.4), one per cycle. Registered holds on D2
     - ``+test=random`` with the directed groups S S T4 S S S, S S S S S T4 and S T2 S T2 S S. The bench at
       ``SIMPLE_DECODERS`` = 3 (``make -C tb bench-s3``)
   * - R7
     - medium
     - The single complex decoder serialises templates: T T T T S took 10 cycles and T T T T T M took 13
     - Templates skip the E register, and M1 goes straight to O when the queue is empty
     - ``+test=latency`` with T T T T S, T T T T T S and T T T T T M, printing the figures that the limits judge
   * - R8
     - medium
     - Four store columns with two 14 um channels did not fit the centre band
     - Backs of ways 1 and 2 abut, the loop logic sits in the two channels and north of the store, bands of 25%, 45% and 30%
     - Floorplan check in CI (regions, spacing, rows, orientation). Density per region after global placement
   * - R9
     - medium
     - Port registers hang below different gates across 212 um, and the tree builder balances gated against free branches
       coarsely, against a port window of 30 ps
     - Input capture and output root gates at the same depth beside the root, and port registers padded to the mean
       arrival after the tree
     - Clock report (``tests/clock/clock_report.tcl``) of every ``core_clk`` port register against the mean at SS and FF,
       seen to fail on a moved register. Sign-off ``clocks``
   * - R10
     - medium
     - In scan shift every clock gate opens, so all 14 macros are clocked with enables from shifting registers
     - ``scan_en`` forces every macro enable and write enable low in the wrappers
     - Assertions in ``store_ram`` and ``queue_ram``, exercised by the scan shift simulation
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
     - ``+test=credits`` (many flushes with reads in flight, then 48 credits). ``+test=flush``
   * - S2
     - high
     - The M1-to-O bypass was allowed with a queue read still in R, so two micro-ops reached O at one edge
     - The bypass also needs R empty
     - ``+test=credits`` (the directed X and Y case)
   * - S3
     - high
     - The other domain's reset copy reached running logic with an asynchronous edge, so the ERROR response or the request
       toggle could be sampled differently by different registers
     - Each foreign reset copy passes two more flops on the receiving clock before running logic reads it
     - ``+test=core_reset`` and ``+test=fab_reset``. Sign-off ``crossings``
   * - S4
     - high
     - BIST or a store write was accepted with micro-ops still in the queue or a microcoded instruction not yet started, so
       test patterns reached rename
     - Store access, patch writes and BIST start need decode disabled and the whole block empty. Setting decode enable during
       BIST is refused
     - ``+test=boot_patch`` (queue held full by withheld credits). ``+test=bist``
   * - S5
     - medium
     - The fate of a group accepted at edge F+1 was undefined
     - Groups accepted up to and including F+1 are discarded, those from F+2 kept (interface datasheet, section 8.3)
     - ``+test=flush``
   * - S6
     - medium
     - ``hreadyout`` had no reset value, so a transfer in the first cycle after a fabric reset could be taken and lost
     - ``hreadyout`` is low while the slave's fabric reset copy is asserted, and the interconnect must follow it
     - ``+test=fab_reset`` (access in the first cycle after the reset ends)
