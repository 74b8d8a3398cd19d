.. ============================================================================
.. units.rst -- Polecat-MS units and the signals between them
.. ============================================================================

=============================
Polecat-MS units and pipeline
=============================

This part of the plan fixes the units, their clocks and the signals between
them. Behaviour at the ports is in the interface datasheet. ``S`` stands for
the parameter ``SIMPLE_DECODERS``.

1 Conventions
=============

``clk`` is ``core_clk``, running free. ``rst`` is the core reset from
``reset_sync``, active high, asserted asynchronously and released on a clock
edge. Every register but those in ``reset_sync`` and ``sync_cell`` takes
``rst`` synchronously or has no reset. Valid bits, pointers, counters and the
registers that enable root clock gates run on ``clk``. Data registers run on a
gated clock. Each unit that acts on a flush captures ``bf_flush`` itself, so
the flush registers are replicated by unit (``flush_q``, loaded at edge F and
acting at edge F+1). ``flush_q`` clears valid bits, blocks every capture into a
valid bit at edge F+1 and cancels any flow.

A signal named ``*_q`` is a register output. Signals named as registered in
the tables below must come straight from a register, because they reach
decode-stage enables and root-gate enables.

2 Root clock gates
==================

The top level instantiates the root gates below with ``clock_gate``. Each
enable is the OR of a few registered terms.

====================  =====================  =====================================================
Gate                  Enable from            Clocks
====================  =====================  =====================================================
``u_gate_decode``     ``decode_active``      D1 and D2 data registers
``u_gate_sequencer``  ``sequencer_active``   Flow state data, E registers
``u_gate_merge``      ``merge_active``       M1 and M2 data registers
``u_gate_read``       ``read_active``        R and O data registers
``u_gate_control``    ``control_active``     Store holding register, BIST data registers
====================  =====================  =====================================================

Each macro clock has its own gate inside ``store_ram`` and ``queue_ram``, and
the input capture gates are inside ``decode_input``. All gates take
``scan_en`` as test enable.

3 Bundles
=========

A parent bundle (53 bits) travels with a flow.

=========  ==========
Bits       Field
=========  ==========
[4:0]      ``reg``
[9:5]      ``base``
[11:10]    ``size``
[15:12]    ``ilen``
[16]       ``opsize``
[17]       ``rep``
[18]       ``rex_w``
[19]       ``memop``
[20]       byte form
[52:21]    ``pimm``
=========  ==========

``reg`` and ``base`` come from the instruction's ModRM, SIB and REX bits, so
they are 0 to 15 and their bit 4 is always 0. Bits 4 and 9 of the bundle have
no register in the complex decoder or in the sequencer and are driven as 0.
The same holds for the D1 index registers of ``decode_steer`` and for bit 4
of ``dst``, ``src1`` and ``src2`` in the D2 registers of ``simple_decoder``.
Register numbers 16 to 31 reach the micro-ops only from templates and
microcode lines.

4 Decode cluster
================

``decode_input`` (A), ``decode_steer`` (D1 and the D2 valid bits),
``simple_decoder`` (S copies, D2 data) and ``complex_decoder`` (D2 data). A
is a two-entry buffer, so that ``dg_ready`` can come from a register without
reading ``dg_valid``. D1 classifies the six instructions of the head group and
plans its passes (interface datasheet, section 4.4) when it takes the group.
Besides the prefix summary it reads the prefix bytes themselves, for a REX
byte, REX.X and the FS, GS, address-size and lock prefixes, which the summary
does not carry.
Each cycle it issues one pass to the decoders, whose outputs are registered
as D2.

The complex decoder gives the two or three micro-ops of a template row
(interface datasheet, section 4.2), or the entry point and parent bundle of
a microcoded instruction. Its template outputs and the D1 class codes have
room for four micro-ops (class T4), but no row of the table gives four.
Class T4 is never set, and ``d2_tmpl_valid[3]`` stays low.

The cluster drives the signals below to the merge and the sequencer.

==========================  ======  ===========================================================
Signal                      Width   Meaning
==========================  ======  ===========================================================
``d2_go``                   1       The pass in D2 moves to M1 at this edge. ``d2_valid_q`` and
                                    not ``hold``, where ``hold`` is ``flow_busy_q`` or not
                                    ``space_ok_q``, and not ``flush_q``
``d2_simple_valid``         S       Simple decoder j holds a micro-op
``d2_simple_uop``           64*S    Its micro-op
``d2_simple_slot``          3*S     Its slot, 0 to 5, in program order within the pass
``d2_tmpl_valid``           4       Template micro-op k is valid (contiguous from 0)
``d2_tmpl_uop``             256     Template micro-ops. 0 is the complex decoder's own
                                    output, 1 to 3 use expander lanes 0 to 2
``d2_tmpl_slot``            3       Slot of template micro-op 0; k follows at slot + k
``d2_flow``                 1       The pass ends with a microcoded instruction
``d2_entry``                11      Its entry point, before patching
``d2_parent``               53      Its parent bundle
``decode_empty``            1       A, D1 and D2 hold nothing
``decode_active``           1       Root gate enable for D1 and D2
==========================  ======  ===========================================================

Every field but ``d2_go`` comes from a D2 register and is stable through the
cycle. Inputs are ``space_ok_q`` and ``flow_busy_q``, and ``decode_enable``
from the control port.

5 Sequencer cluster
===================

``patch_match``, ``microcode_sequencer``, ``microcode_store`` with eight
``store_ram`` and four ``uop_expander``. The store's address pins take the
patched entry point at the edge where ``d2_go`` and ``d2_flow`` are both high
(stage S). At each following edge the four lines on the macro outputs are
un-rotated into lanes, cut after the first jump or flow end, substituted from
the parent bundle and registered in E, while the next address goes to the
macros. When ``space_ok_q`` is low in a cycle, the macros read the same
address again and E captures nothing at the next edge.

====================  ======  ====================================================================
Signal                Width   Meaning
====================  ======  ====================================================================
``e_valid_q``         4       E lane l holds a micro-op, contiguous from lane 0. Each E content
                              is valid for one cycle, and M1 takes it at the next edge
``e_uop_q``           256     E micro-ops, lane 0 oldest
``flow_busy_q``       1       High from the flow's start edge up to the edge at which M1 takes
                              the lane that holds its last micro-op, inclusive. Low after a flush
``sequencer_active``  1       Root gate enable
====================  ======  ====================================================================

The control port reaches the store and the patch table through the ports
below, all on ``clk``.

=====================  =====  ===========================================================
Signal                 Dir    Meaning
=====================  =====  ===========================================================
``store_req``          in     One-cycle request. The control port raises it only when the
                              store port is free (interface datasheet, section 9.1)
``store_write``        in     1 write, 0 read
``store_addr``         in     11-bit line address
``store_wdata``        in     64-bit line
``store_ack``          out    One-cycle answer, at most three cycles after the request
``store_rdata``        out    64-bit line, valid with ``store_ack`` after a read
``patch_we``           in     Write ``patch_wdata`` into entry ``patch_index``
``patch_index``        in     4 bits
``patch_wdata``        in     23 bits: [22] valid, [21:11] match, [10:0] redirect
``patch_rdata``        out    23 bits of entry ``patch_index``, combinational
=====================  =====  ===========================================================

BIST reaches the eight macros directly while ``bist_active`` is high:
``bist_store_ce`` (8), ``bist_store_we``, ``bist_store_addr`` (8),
``bist_store_wdata`` (64) and ``bist_store_rdata`` (8 x 64, the raw macro
outputs). Store macro k is way ``k mod 4``, rows 256 to 511 for k of 4 and
above. ``scan_en`` forces every macro enable and write enable low, and an
assertion in ``store_ram`` checks that. An assertion in ``microcode_store``
checks that at most four store macros are enabled in any cycle.

6 Merge and queue cluster
=========================

``uop_merge`` (M1), ``uop_queue`` (M2, the six banks, R, O, credits) and six
``queue_ram``. In each cycle M1 takes the E lanes if any is valid, otherwise
the D2 pass if ``d2_go`` is high. The two never meet, because ``flow_busy_q``
holds D2 while a flow runs. Template micro-ops 1 to 3 and E lanes 0 to 2
share the expander lane inputs of the crossbar. M2 rotates the slots onto the
banks at the write pointer. M1 goes straight to O instead when the queue, M2
and R are all empty and the credits cover M1.

========================  =====  ============================================================
Signal                    Dir    Meaning
========================  =====  ============================================================
``space_ok_q``            out    Registered. High when the queue has room for every micro-op
                                 that can reach it if D2 and the sequencer go on for one more
                                 cycle. The bound is derived in ``uop_queue``
``queue_empty``           out    M1, M2, the banks, R and O hold nothing
``credit_count``          out    6 bits, for the ``CREDITS`` register
``merge_active``          out    Root gate enable for M1 and M2
``read_active``           out    Root gate enable for R and O
========================  =====  ============================================================

Credits fall when O is loaded, so a flush that cancels R costs no credit.
BIST reaches the banks while ``bist_active`` is high: ``bist_queue_wen``,
``bist_queue_ren``, ``bist_queue_addr`` (6), ``bist_queue_wdata`` (64) and
``bist_queue_rdata`` (6 x 64).

7 Control cluster
=================

``control_port`` holds the AHB-Lite slave on ``fab_clk``, the toggle
handshake and every register on the core side. ``memory_bist`` runs March C-
over the 14 macros. ``reset_sync`` makes ``rst`` and the fabric reset, and
each reset is also brought into the other domain, through two more flops
before running logic reads it. Inputs from the rest of the block are
``block_empty`` (``decode_empty``, not ``flow_busy_q`` and ``queue_empty``)
and ``credit_count``. Outputs are ``decode_enable``, the store and patch
ports, ``bist_active`` with the BIST ports, and ``control_active``.
