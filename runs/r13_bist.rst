.. ============================================================================
.. r13_bist.rst -- memory BIST on the final netlist
.. ============================================================================

=====================================
r13 Memory BIST on the final netlist
=====================================

The BIST controller (``memory_bist``, instance ``u_bist``) runs March C- on
every macro: up(w0), up(r0,w1), up(r1,w0), down(r0,w1), down(r1,w0), up(r0),
ten operations per word. Each march is run twice, first with an all-zeros
background and then with alternating 01b (``5555...`` and ``AAAA...``). The
low store macros are tested together, then the high ones, then the six
queue banks. A read is compared two edges after it is issued, and only on
the macros that were read. A mismatch sets that macro's bit of
``BIST_FAIL``, which holds until the next start or a core reset.

The 14 macros and their ``BIST_FAIL`` bits are given below. The instance
names were read from the final netlist that the sign-off writes from the
routed database.

=========  =======================================  =====================  ==============================
Bits       Instances                                Macro                  Words tested
=========  =======================================  =====================  ==============================
0 to 3     ``u_store/g_macro[0..3].u_ram/u_macro``  ``fakeram_256x64``     rows 0 to 255 of ways 0 to 3
4 to 7     ``u_store/g_macro[4..7].u_ram/u_macro``  ``fakeram_256x64``     rows 256 to 511 of ways 0 to 3
8 to 13    ``u_queue/g_bank[0..5].u_ram/u_macro``   ``fakeregfile_64x64``  64 rows of each bank
=========  =======================================  =====================  ==============================

A whole test takes 2 x (2 x 256 x 10 + 64 x 10) = 11,520 cycles of
``core_clk`` for the operations and 3 more to drain the last compare, so
11,523 cycles or 13.55 us at 1.176 ns. The RTL bench with a monitor of
``u_bist.active_q`` counted 11,523. That monitor was a one-off
build and is not kept. The bench reads ``BIST_CTRL`` every 500 cycles, so
its own line gives the figure only to within 500 cycles.

Gate-level run
==============

The routed ECO database of run r12 (``build/pnr/final.odb``, SHA-256
``a3432bc3...``, the same file that r12's full sign-off judged) was run
with::

    signoff run signoff/polecat_ms.toml --only gatesim -j 4 -v --out build/signoff_bist

The gatesim check already runs the bench's ``+test=bist`` run, because
``design.json`` lists it, so the configuration needed no new entry. All 22
items passed in 245 s, among them::

    pass final/test=bist: passes from seed1, seed2, seed3, ones
    pass synth/test=bist: passes from seed1, seed2, seed3, ones

Each of the four starts of the final netlist printed the same lines::

    bist: BIST_CTRL 00000006 after about 11000 cycles
    bist: 713 micro-ops checked, 80 groups accepted, 4 flushes, 778 AHB transfers, 20697 core cycles
    BENCH PASS

The registers read back over AHB-Lite after the test are listed below.

=============  ===========  ===========================================
Register       Read         Meaning
=============  ===========  ===========================================
``BIST_CTRL``  ``0x6``      not busy, done, pass
``STATUS``     [3:1] 110b   ``bist_pass``, ``bist_done``, not busy
``BIST_FAIL``  [13:0] 0     no macro failed
=============  ===========  ===========================================

While BIST ran, the run also read busy in ``BIST_CTRL`` and ``STATUS``. It
saw ERROR for decode enable, a second start, a store commit and a patch
write. It found ``dg_ready`` low after four flushes, and after reloading
the store it checked 713 micro-ops against the reference model's cases.

Failing macro
=============

Before this run the bench checked ``BIST_FAIL`` against zero under a mask.
It printed only the register value. The bench now names each failing macro
from its bit (``BIST failed queue bank u_queue/g_bank[3]``). The same checks
are still made, X included. With this change the sign-off's bench check
passed 15 of 15 items on the RTL, in the clean copy of the faults check
below. The eleven runs of the tb Makefile also passed on the RTL, built in
a scratch folder.

The ``[[fault]]`` entry in ``signoff/polecat_ms.toml`` applies
``tests/faults/queue_bank_stuck_bit.patch``. In the model of
``fakeregfile_64x64``, the patch makes data bit 37 of the instance under
``g_bank[3]`` read as one. The store's model comes from the kit's install,
so the fault went into the queue model, which the project owns. The check
was run with::

    signoff run signoff/polecat_ms.toml --only faults -j 4 -v --out build/signoff_faults

    pass queue_bank_stuck_bit: caught by bench:run/test=bist: BENCH FAIL: stopped after 20 errors in bist

The faulty copy's ``bist`` run failed on BIST's own result before any
micro-op was compared::

    bist: BIST_CTRL 00000002 after about 11000 cycles
    ERROR 13721427 ns: BIST_CTRL 010, expected done and pass
    ERROR 13739427 ns: STATUS after BIST: register 004 reads 00000005, expected 0000000c (mask 0000000e)
    ERROR 13755427 ns: BIST failed queue bank u_queue/g_bank[3], BIST_FAIL 00000800

After the reload, micro-ops that passed through bank 3 came out with bit 37
set, until the bench stopped at 20 errors. In the faulty copy eight of the
eleven runs failed. ``simple_only``, ``idle`` and ``latency`` passed, and
why the stuck bit did not show in them was not looked into.

Not checked
===========

The stuck bit was run only on the RTL, through the faults check. The gate
level was not run with it, and no store macro was faulted. The macro models
are behavioural, so these runs cover the BIST logic, its wiring through the
wrappers and the control port. They do not cover the macros themselves. No
fault of addressing or coupling was planted.
