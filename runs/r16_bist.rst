.. ============================================================================
.. r16_bist.rst -- memory BIST on the final netlist of the signed database
.. ============================================================================

==============================================
r16 Memory BIST on the signed final netlist
==============================================

This record quotes the memory BIST runs of the sign-off step of run r16
(runs/r16_make_signoff.rst), whose routed database reads SIGNOFF PASS. The
BIST controller and the register sequence are described in run r13's
record (runs/r13_bist.rst) and in the integration notes, section 7; they
have not changed since.

What BIST covers
================

All 14 macros: the eight store macros (``fakeram_256x64``, instances
``u_store/g_macro[0..7].u_ram/u_macro``, ``BIST_FAIL`` bits 0 to 7) and
the six queue banks (``fakeregfile_64x64``, instances
``u_queue/g_bank[0..5].u_ram/u_macro``, bits 8 to 13). The algorithm is
March C- (up(w0), up(r0,w1), up(r1,w0), down(r0,w1), down(r1,w0), up(r0),
ten operations a word), run with an all-zeros background and then with
alternating 01b. The low store macros are tested together, then the high
ones, then the six queue banks: 2 x (2 x 256 x 10 + 64 x 10) = 11,520
cycles of ``core_clk`` for the operations and 3 to drain the last compare,
11,523 cycles or 13.55 us at 1.176 ns. The count of 11,523 comes from the
operation count and from a one-off RTL monitor in run r13; the bench polls
``BIST_CTRL`` every 500 cycles, so its own line gives the time only as
"about 11000 cycles".

Final netlist
=============

The sign-off's ``gatesim`` check simulates the final netlist that it
writes from ``build/pnr/final.odb`` (SHA-256 ``b466b979...``), with the
kit's behavioural model of the store macro and the project's model of the
queue macro (``tb/models/fakeregfile_64x64.v``), from four starts (``seed1``, ``seed2``, ``seed3``,
``ones``). Its ``bist`` items read::

    pass final/test=bist: passes from seed1, seed2, seed3, ones
    pass synth/test=bist: passes from seed1, seed2, seed3, ones

Each of the four final-netlist runs printed the same lines
(``build/signoff/full/gatesim/final/run.test=bist.*.log``)::

    bist: 80 groups, 713 micro-ops, SIMPLE_DECODERS 5
    bist: BIST_CTRL 00000006 after about 11000 cycles
    bist: 713 micro-ops checked, 80 groups accepted, 4 flushes, 778 AHB transfers, 20697 core cycles
    BENCH PASS

Read back over AHB-Lite after the test:

=============  ===========  ===========================================
Register       Read         Meaning
=============  ===========  ===========================================
``BIST_CTRL``  ``0x6``      not busy, done, pass
``STATUS``     [3:1] 110b   ``bist_pass``, ``bist_done``, not busy
``BIST_FAIL``  [13:0] 0     no macro failed
=============  ===========  ===========================================

The bench checks each of these against its expected value and fails on a
difference. It also read busy in ``BIST_CTRL`` and ``STATUS`` while BIST
ran, saw ERROR for a decode enable, a second start, a store commit and a
patch write during it, and after reloading the store checked 713
micro-ops against the reference model's cases.

A failing macro
===============

The sign-off's ``faults`` check applies the ``[[fault]]`` entry of the
sign-off configuration, ``tests/faults/queue_bank_stuck_bit.patch``, which
makes data bit 37 of the queue bank 3 model read as one, and runs the
bench on the RTL. In run r16::

    pass queue_bank_stuck_bit: caught by bench:run/test=bist: BENCH FAIL: stopped after 20 errors in bist

The faulty copy's ``bist`` run printed::

    bist: BIST_CTRL 00000002 after about 11000 cycles
    ERROR 13721427 ns: BIST_CTRL 010, expected done and pass
    ERROR 13739427 ns: STATUS after BIST: register 004 reads 00000005, expected 0000000c (mask 0000000e)
    ERROR 13755427 ns: BIST failed queue bank u_queue/g_bank[3], BIST_FAIL 00000800

``BIST_FAIL`` bit 11 is queue bank 3, the bank that was faulted.

Not run
=======

The stuck bit is planted only in the RTL run of the faults check, not in
the final netlist's simulation, and only in the queue model, which the
project owns; the store macros' model is the kit's and is not patched. The
macro models are behavioural, so these runs cover the BIST logic, its
wiring through the wrappers and the control port, not the arrays. No fault
of addressing or coupling was planted.
