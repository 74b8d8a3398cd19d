.. ============================================================================
.. verification.rst -- Polecat-MS testbench, runs and figures
.. ============================================================================

===============================
Polecat-MS verification
===============================

1 Testbench
===========

The block is verified at its ports by one self-checking testbench,
``polecat_ms_tb``, written from the interface datasheet against a Python
reference model. The model takes the decode groups, the microcode image and
the patch table, and gives each group's micro-ops in program order
(interface datasheet, sections 3 to 5). A generator built on the model writes
every run's groups, the expected micro-ops and the microcode image into
``tests/cases``, so the bench itself holds no decode logic.

The bench has three parts. The core-side driver offers groups, plays rename
and drives ``bf_flush``, all at a fixed point after each ``core_clk`` edge. The
scoreboard compares every presented micro-op, all 64 bits, with the next
expected one. An AHB-Lite master issues 32-bit single transfers with pipelined
address phases on ``fab_clk`` and checks each response. ``core_clk`` runs at
the period given by ``+period_ns`` (1.176 ns in sign-off), and ``fab_clk`` at
2.0 ns with an unrelated phase. ``scan_en`` and ``scan_in`` are held at zero,
and ``scan_out`` is not read.

2 Checks in every run
=====================

The scoreboard applies the rules below on every cycle once the first reset
has ended.

=================  ==========================================================
Rule               Check
=================  ==========================================================
Order and content  Each presented micro-op equals the next expected one of the
                   groups accepted so far
Lanes              ``rn_uop_valid`` is contiguous from lane 0
Credits            The bench keeps the block's count (48 after reset, less
                   each micro-op presented, plus each return counted). A
                   presentation that takes it below zero fails
Flush              Groups accepted up to and including edge F+1 are dropped
                   from the expected stream, ``rn_uop_valid`` is low in the
                   cycle after F+1, and groups from F+2 on are expected
Core reset         ``dg_ready`` and ``rn_uop_valid`` are low at every edge in
                   reset, and every accepted group is dropped
Unknown values     ``dg_ready``, ``rn_uop_valid`` and valid micro-op bits are
                   never unknown
AHB-Lite           An ERROR response has its first cycle with ``hreadyout``
                   low. ``hrdata`` changes only in a read that ends OKAY and
                   is zero after a fabric reset
End of run         Every offered group is accepted and presented, and
                   ``CREDITS`` reads 48 once rename has returned all credits
=================  ==========================================================

Rename never returns more credits than it holds for micro-ops taken at an
earlier edge, and at most six in a cycle. A run fails on a mismatch, on a
watchdog (400,000 core cycles, or a drain that does not finish), and prints
``BENCH PASS`` only with no error.

3 Runs
======

The runs below are selected with ``+test=NAME``. Each loads the store over
the control port with the 230 lines that the flows read, writes a patch
table and sets ``CTRL.decode_enable``, unless the table says otherwise.

==============  ==============================================================
Run             What it drives and checks
==============  ==============================================================
full_load       Power workload of 420 groups that keep the decoders and the
                sequencer busy in turn. Rename first withholds credits until
                about 400 micro-ops wait, then returns six a cycle for the
                rename window, then four a cycle. A 64-line straight flow
                alone from an empty queue gives the sequencer figure
simple_only     500 groups of simple instructions only, one offered per
                cycle, credits returned at once. No store load
idle            Eight groups, drain, then 3,000 cycles with no input. The
                bench checks ``dg_ready`` high, ``rn_uop_valid`` low,
                ``hreadyout`` high and ``hresp`` OKAY throughout
latency         76 groups, each from an empty block with credits returned at
                once, including T T T T S, T T T T T S and T T T T T M, and
                last the 18 hand-written groups of the end of this section
flush           80 cases. ``bf_flush`` is captured 0 to 9 edges after a
                mixed, all-simple, template-heavy, short-flow or INT group,
                and 0 to 29 edges after a 64-line flow (mid-flow and at its
                end). Odd cases add a credit return at edge F. The run
                fails if no group was accepted at F+1 or at F+2
credits         Rename withholds credits, returns one a cycle, then in
                bursts. The 48 credits are used up with the queue empty, and
                groups X and Y of one simple instruction each are accepted
                two edges apart, with two credits returned 2 to 9 edges after
                X. Then 150 groups with flushes on 4% of cycles and random
                returns
boot_patch      Register values after reset, refused sizes, offsets and
                alignments, idle and busy transfers, read-only writes. Store
                load, read-back of every loaded line, ``STORE_ADDR`` wrap and
                the write-only command of 3. Flows under two patch tables.
                Store commit, read-back, patch write and BIST start are
                refused with decode enabled, during a 64-line flow, with a
                flow stalled by a full queue and decode disabled, and with
                micro-ops waiting for credits. None changes the store, the
                patch table, BIST or the stream. Then 16 patch tables, in
                each of which one entry hits an entry point while the others,
                most of them valid, miss it by one match bit
bist            BIST start, busy, refusal of decode enable, of a second
                start, of store and patch writes, flushes during BIST, done
                and pass with ``BIST_FAIL`` zero. The store is then loaded
                again and 80 groups with flows run
core_reset      Traffic on both ports, an AHB read waiting in its data phase,
                then ``core_rst_n`` falls 0.3 ns after an edge. Both outputs
                must be low 0.05 ns later and the read ends with ERROR. A
                write during reset gets ERROR. Credit returns during reset
                are ignored. Writes from the first fabric cycle after the
                release get ERROR up to edge 3 and OKAY from edge 8. Register
                values, patch table cleared and ``CREDITS`` 48 are read back.
                Thirteen more resets fall from five fabric cycles ahead of an
                access to seven cycles into it, each access ending OKAY or
                ERROR. Flows then run from the unpatched entry points of the
                surviving store
fab_reset       Traffic continues through four fabric resets: two in the data
                phase of a write, after an odd and an even number of
                transfers, and two after a store commit as the last transfer.
                ``hreadyout`` must rise after the third fabric edge following
                the release while an access waits from the first cycle. Read
                back of decode enable, a patch entry, the holding register and
                the committed line, and ``STORE_ADDR`` advanced once
random          The review groups, then 900 random groups (30% template, 8%
                microcoded, 6% of slots drawn from the forms that interface
                datasheet section 4.3 takes to the undefined-opcode flow),
                with random offers, random credit returns and flushes on
                0.8% of cycles. ``+seed`` changes the timing, not the groups.
                The review groups hold 66 written-out encodings, each in
                every slot 0 to 5, once alone and once among five simple
                instructions (792 groups), and then the shapes S S T3 S S S,
                S S S S S T3, S T2 S T2 S S and six simple, each followed by
                a full simple group. The encodings are the operand forms of
                datasheet sections 4.1 to 4.3 whose x86 meaning a simpler
                decoder loses: Iz under 66h and REX.W, SIB without base,
                RIP-relative and indexed addresses, CMP r/m,r with memory,
                MOV r64,imm64, FS and GS, 67h and F0h prefixes, 90h with
                REX.B, PUSH and POP under 66h, AH to BH, MOVZX and MOVSX of a
                word, RET, CALL r/m through RSP, MOVS and STOS with and
                without rep, and forms beside them that keep their micro-ops
==============  ==============================================================

The expected micro-ops of every run come from the reference model, except
in the last 18 groups of the latency run. Each holds one instruction in
slot 0 and is offered once the queue has drained, no flow runs and rename
has returned every credit. They are RET (C3h, also under 66h and REX.W),
CALL RSP (FF D4h, also under REX.W), CALL R12, CALL [RSP], MOVS and STOS
without rep (A4h, A5h, AAh, ABh, A5h and ABh under 66h and REX.W, AAh under
64h), and F3h A5h and F2h AAh. Their micro-ops are written out in the
generator from the meaning of each instruction in 64-bit mode, and for the
string forms from the image's flow lines traced by hand. The generator
stops if the model gives any other micro-op for them.

4 Figures
=========

The runs print the figures below. The latency figure is the largest over
the groups of the latency run, counted from the accepting edge to the edge
after which the micro-op is presented, for simple instructions and first
flow micro-ops with no older flow in their group.

==============================  ==========  ==========  ========
Figure                          Run         Measured    Goal
==============================  ==========  ==========  ========
``rename_uops_per_cycle``       full_load   6.0         6.0 min
``sequencer_uops_per_cycle``    full_load   4.0         4.0 min
``simple_latency_cycles``       latency     8           9 max
``flow_latency_cycles``         latency     11          12 max
==============================  ==========  ==========  ========

The rename figure counts micro-ops over 80 cycles in which at least 48
micro-ops wait in the block and rename returns six credits a cycle. The
sequencer figure divides the 64 micro-ops of the straight flow by the cycles
from its first to its last presentation, both counted. Because interface
sections 8.1 and 8.2 state these values as behaviour, a figure outside its
goal also fails its run. The runs also print
``workload_from_ns``, ``workload_to_ns``, ``simple_from_ns``,
``simple_to_ns``, ``idle_from_ns`` and ``idle_to_ns``, which bound the
activity windows for power.

5 Microcode image
=================

The generator writes the 2,048-line image below. Lines that a read fetches
and must drop hold a filler micro-op (operation EEh), so a line presented in
error shows as a mismatch.

=======  ===========  =======================================================
Entry    Flow         Covers
=======  ===========  =======================================================
000h     undefined    Jumps on ``opsize`` and ``rex_w``, ends in lanes 2, 1, 0
040h     DIV          Jump on ``memop`` to a load path, jump in lanes 2 and 3
080h     IDIV         Jumps on ``opsize`` and ``rep``, never-taken jump (6)
0C0h     MOVS         Jumps on byte form and ``rep``, runs from 0FDh across
                      0FFh to 100h
100h     STOS         Jump on byte form, ends in lane 3 when entered from 0C0h
140h     ENTER        Both paths cross 3FFh to 400h, the macro boundary
180h     INT          Never-taken jump (5), wraps from 7FFh to 000h
1C0h     CPUID        Never-taken jumps (6, 7), jump into the middle of a row
200h     SYSCALL      64 lines straight, every substitution flag in use
500h     jump chain   Reached by patching. Eleven jumps, from every way into
                      both macro halves, each target read used in all lanes
=======  ===========  =======================================================

The ``boot_patch``, ``bist`` and ``core_reset`` runs hold a flow sweep.
It starts every flow, most of them with 66h and REX.W each present and
absent, DIV and IDIV with register and memory operands, and the four string
opcodes with and without rep.

The first patch table redirects IDIV to 300h (a second entry with the same
match loses) and CPUID to 341h, and holds an invalid entry and a valid entry
that matches no entry point. The second redirects ENTER to the jump chain,
IDIV to 320h, the undefined opcode to 360h and SYSCALL to 380h, which jumps
into the 64-line flow. The generator fails unless the cases reach flow ends in all four
lanes, every condition code (taken and not taken for 0 to 4), all five
substitution flags and the three crossings.

6 Queue bank probe
==================

A clock gate or write enable of a queue bank that is held open costs power
but changes nothing at the ports, so the scoreboard cannot see it. A second
build of the bench adds ``tb/queue_gate_check.sv``, which binds a probe into
every ``fakeregfile_64x64`` and a report module into ``polecat_ms``. The bench
of ``design.json`` must not reach inside the design, so sign-off runs this
build as an extra bench (``[[extra_bench]]`` in the sign-off configuration)
with the eleven runs of section 3.

The probe applies the rules below at every macro clock edge from the first
release of ``core_rst_n``.

==========  ===============================================================
Rule        Check
==========  ===============================================================
Write       ``wclk`` rises only with ``wen_in`` high
Read        ``rclk`` rises only with ``ren_in`` high
Row reuse   A row is written again only after a read of it, or after a
            flush or a core reset has emptied the queue
==========  ===============================================================

A flush empties the rows at the edge after the one that captures
``bf_flush``, and a core reset at every edge with ``core_rst_n`` low. Each
error prints an ``ERROR`` line. The run then ends with ``BENCH FAIL`` after
the bench's own verdict, or at once after 20 errors. A run also fails when
the probe is bound to other than six macros or ``core_rst_n`` is never
released.

The row rule is the one that catches a write enable held high. The enable of
the write gate is also the macro's ``wen_in``, so the bank is then written in
every cycle that the merge clock runs, always at the free row under the write
pointer. The real write overwrites that row later, and the ports never show
the difference.

7 Running
=========

Sign-off builds the bench with Verilator and runs each entry of
``bench.plusargs`` in ``design.json`` from the project's root.

=====================================================  ========================================
Command                                                Result
=====================================================  ========================================
``signoff run signoff/polecat_ms.toml --only bench``   The eleven runs on the RTL
``make -C tb bench``                                   The same runs, built in ``build/bench/s5``
``make -C tb bench-s3``                                The runs with ``SIMPLE_DECODERS`` = 3
``make -C tb model-test``                              Hand-checked cases of the model
``make -C tb cases``                                   Regenerates ``tests/cases``
``make power-up``                                      Idle runs from random register values
=====================================================  ========================================

All eleven runs take about 1.5 s of processor time on the RTL, and the
Verilator build about a minute. ``signoff run --only bench`` and the make
targets build the bench without the probe, and sign-off runs the probe build
under coverage and mutants. From the project's root, the command below builds
and runs it in ``build/bench/probe``.

.. code-block:: sh

   make -C tb bench BENCH="$PWD/tb/polecat_ms_tb.sv $PWD/tb/queue_gate_check.sv" BUILD=$PWD/build/bench/probe

8 Results
=========

The function checks below were run with sign-off 1.6d on the RTL of release
1.0 with the probe added
(``signoff run signoff/polecat_ms.toml --only lock,design,bench,coverage,mutants -j 4``).
The lock check had no lock folder to compare in that clone.

=================================  ==============================================
Check                              Result
=================================  ==============================================
design                             14 of 14 items pass
bench                              11 of 11 runs pass
bench at ``SIMPLE_DECODERS`` 3     11 of 11 runs pass (``make -C tb bench-s3``),
                                   and 11 of 11 with the probe
coverage                           99.5% of lines (1,306 of 1,313), 99.3% of
                                   branches (453 of 456), the same by the bench
                                   alone
mutants, all modules               30 of 30 caught, 29 of 30 by the bench alone
mutants, control logic             20 of 20 caught, 20 of 20 by the bench alone
gatesim                            not run with the probe (runs r16 and r18 pass
                                   all 11 runs on both netlists)
=================================  ==============================================

The uncovered lines are the scan-mode branches of the two macro wrappers,
which need ``scan_en``, and a case default of the control port that no state
code reaches. The mutant that the bench alone leaves alive holds the write
gate enable of queue bank 4 at one. The probe build catches it in its
``simple_only`` run, whose first error reads as follows.

.. code-block:: text

   ERROR 291.060 ns: polecat_ms_tb.dut.u_queue.g_bank[4].u_ram.u_macro.u_gate_probe: row 0 written again before it was read

The probe build was also run by hand on the correct RTL, on three faulty
copies of it and with a faulty copy of the probe, with the results below.

=========================================================  ===================
Change                                                     Probe build
=========================================================  ===================
None                                                       11 of 11 pass
``u_gate_write`` enable tied to one in ``queue_ram``       11 of 11 fail, on
                                                           the write rule
``u_gate_read`` enable tied to one in ``queue_ram``        11 of 11 fail, on
                                                           the read rule
``macro_wen`` tied to one outside BIST in ``queue_ram``    11 of 11 fail, on
                                                           the row rule
Probe bound to a module that does not exist                11 of 11 fail, with
                                                           0 banks probed
=========================================================  ===================

The power-up run builds the block alone with Verilator's assertions and
random initial values (``--x-initial unique``), pulls both resets low before
the first clock edge, releases them after 16 ``core_clk`` and 10 ``fab_clk``
cycles and runs 420 idle ``core_clk`` cycles, in which ``dg_ready`` and
``rn_uop_valid`` must stay low and the control port idle. It runs 32 seeds,
because at most seeds the random register values are consistent and hide a
check that reads registers without reset. An assertion that is not
qualified by its valid bit fails 6 of the 32 seeds on Verilator 5.046.

The bench and cases of this release were also built against the RTL of
release 1.1.2 (commit 061a9ad), checked out beside the repository, with the
commands below. Every run but ``simple_only`` fails there, because the
cases hold the new rows. For each of the 18 hand-written groups alone, a
copy of the cases whose latency run held only that group was run on both
builds: the 14 groups whose micro-ops changed fail on release 1.1.2 and
pass on this RTL, and the four whose micro-ops did not change (CALL R12,
CALL [RSP], F3h A5h and F2h AAh) pass on both. On the current RTL
``make -C tb bench`` and ``make -C tb bench-s3`` each pass 11 of 11 runs,
with the figures of section 4.

.. code-block:: sh

   git worktree add ../rtl112 061a9ad
   make -C tb bench BUILD=$PWD/build/bench/rtl112 RTL_ROOT=$PWD/../rtl112

The failing groups show the release 1.1.2 rows below at the rename port.

=======================  ====================================================
Groups                   Release 1.1.2 at the rename port
=======================  ====================================================
C3h, 66h C3h, 48h C3h    LOAD t from [RSP] in place of POP t, so RSP is
                         never raised
FF D4h, 48h FF D4h       PUSHIP, then JMPI from RSP as lowered by the push
A4h, A5h, 66h A5h,       The MOVS template's LOAD in place of the first line
48h A5h                  of the flow at 0C0h
AAh, 64h AAh, ABh,       The STOS template, with ``ucode`` 0, in place of the
66h ABh, 48h ABh         flow at 100h
=======================  ====================================================

The first errors for RET, CALL RSP and A5h read as follows.

.. code-block:: text

   ERROR 10041326 ns: edge 8539 lane 0 group 0 slot 0 micro-op 0: got 0984004e00000000, expected 099c000600000000
   ERROR 10041326 ns: edge 8539 lane 0 group 0 slot 0 micro-op 0: got 11a0000600000000, expected 1104080600000000
   ERROR 10041326 ns: edge 8539 lane 0 group 0 slot 0 micro-op 0: got 0984006c00000000, expected 0d84000500000000

9 Not covered
=============

The items below are not checked by the bench.

* ``scan_out``, scan shift and the macro enables in shift mode.
* Unknown values. Verilator simulates two states, so the unknown-value
  checks act only in a four-state simulator.
* The probe on netlists. Sign-off counts the extra bench for coverage and
  mutants only, and the power script's store enable runs and the scan shift
  simulation compile their own files, so no gate-level run includes it.
* The probe at a release. Sign-off then counts the bench alone, and the
  queue write enable mutant survives (29 of 30).
* A BIST failure in the bench's own runs, which needs a faulty macro. The
  sign-off's fault list plants a stuck data bit in queue bank 3 of the
  macro model, and the BIST run must then fail and name that bank. No
  store macro is faulted, since its model is the PDK's.
* A credit return in the first cycle after a core reset. Rename must not
  return credits for micro-ops presented before the reset (interface
  datasheet, section 7.1), so the bench returns credits during the reset
  only, where they must be ignored.
* A store line read back across a fabric reset that meets traffic, because
  the store port is refused while decode runs. The commit cases read the
  line back with decode disabled.
* The full 2,048-line store. Only the 230 lines that flows read are loaded
  and read back, besides lines 600h to 650h written by the tests.
* Decode of instructions whose ``dg_length`` disagrees with their bytes.
* The ``rep`` bit of A4h, AAh and ABh at the ports. The image's flows test
  it only on the path of A5h (line 0C1h), so MOVS of a byte and both STOS
  forms give the same micro-ops with and without rep.
* Latency is measured for the listed group shapes, not for every shape, and
  for ``SIMPLE_DECODERS`` = 5 only in sign-off.
