.. ============================================================================
.. interface.rst -- Polecat-MS ports, formats and registers
.. ============================================================================

==============================
Polecat-MS interface datasheet
==============================

Polecat-MS takes decode groups from the length decoder, decodes each
instruction into micro-ops and presents them in program order to rename,
six per cycle at most. Everything that can be seen at the ports and in the
control registers is specified here, fully enough to build a reference model
from. Numbers in this document are exact unless they are marked otherwise.

1 Ports
=======

1.1 Port list
-------------

The block has the ports listed below. Every input is captured by a register at
the rising edge of its clock, and every output is driven by a register.
``dg_ready`` and ``rn_uop_valid`` are also forced low while the core reset is
asserted (section 7).

=====================  =====  =========  =========  ==========================================
Port                   Dir    Width      Clock      Meaning
=====================  =====  =========  =========  ==========================================
``core_clk``           in     1                     Core clock, 850 MHz
``fab_clk``            in     1                     Fabric clock, 500 MHz, asynchronous to ``core_clk``
``core_rst_n``         in     1          async      Core reset, active low
``fab_rst_n``          in     1          async      Fabric reset, active low
``dg_valid``           in     1          core       A decode group is offered
``dg_ready``           out    1          core       The block takes the group at this edge
``dg_inst_valid``      in     6          core       Slot i holds an instruction
``dg_bytes``           in     720        core       15 bytes for each slot
``dg_length``          in     24         core       Length in bytes for each slot, 4 bits each
``dg_prefix``          in     48         core       Prefix summary for each slot, 8 bits each
``rn_uop_valid``       out    6          core       Lane l carries a micro-op
``rn_uop``             out    384        core       64-bit micro-op for each lane
``rn_credit_return``   in     3          core       Credits returned by rename in this cycle
``bf_flush``           in     1          core       Flush from the branch unit
AHB-Lite ports         --     114        fabric     AHB-Lite slave, 32-bit address and data, listed below
``scan_en``            in     1                     Scan shift enable, 0 in functional mode
``scan_in``            in     16                    Scan chain inputs
``scan_out``           out    16                    Scan chain outputs
=====================  =====  =========  =========  ==========================================

The AHB-Lite ports are ``hsel``, ``haddr[31:0]``, ``htrans[1:0]``, ``hwrite``,
``hsize[2:0]``, ``hburst[2:0]``, ``hprot[3:0]``, ``hmastlock``, ``hready``,
``hwdata[31:0]`` (inputs) and ``hreadyout``, ``hresp``, ``hrdata[31:0]``
(outputs). ``hburst``, ``hprot`` and ``hmastlock`` are not used.

1.2 Field positions
-------------------

Slot i (0 to 5) of a decode group and lane l (0 to 5) of the rename port use
the following bit positions. Byte b (0 to 14) of an instruction is the b-th
byte in memory order.

==========================  =================================
Field                       Bits
==========================  =================================
byte b of slot i            ``dg_bytes[120*i + 8*b +: 8]``
length of slot i            ``dg_length[4*i +: 4]``
prefix summary of slot i    ``dg_prefix[8*i +: 8]``
micro-op of lane l          ``rn_uop[64*l +: 64]``
==========================  =================================

2 Decode-group port
===================

2.1 Handshake
-------------

A group is accepted at a rising edge of ``core_clk`` at which ``dg_valid`` and
``dg_ready`` are both high. That edge is edge 0 of the group for the latency
figures of section 8. The length decoder must hold a group until it is
accepted, or until edge F of a flush, after which it may withdraw or replace
it. ``dg_ready`` is low while the core reset is in effect, while
``CTRL.decode_enable`` is clear, and while the block has no room for another
group. ``dg_ready`` falls one ``core_clk`` cycle after ``CTRL.decode_enable``
is cleared, so a group may still be accepted at the first ``core_clk`` edge
after the write ends. A group with no valid slot is accepted and yields
nothing.

Slots are in program order, slot 0 first. A slot whose ``dg_inst_valid`` bit
is clear is skipped, and the valid slots need not be contiguous.

2.2 Prefix summary
------------------

The length decoder folds the prefixes and REX byte of each instruction into
the summary below. ``pcount`` bytes stand ahead of the opcode.

======  ==========  ===================================================
Bits    Name        Meaning
======  ==========  ===================================================
[2:0]   ``pcount``  Number of prefix and REX bytes ahead of the opcode
[3]     ``opsize``  Operand-size prefix (66h) present
[4]     ``rep``     F3h or F2h prefix present
[5]     ``rex_w``   REX.W
[6]     ``rex_r``   REX.R
[7]     ``rex_b``   REX.B
======  ==========  ===================================================

An instruction with ``pcount`` above 4 is treated as an undefined opcode.

3 Micro-op format
=================

Every micro-op at the rename port has the 64-bit format below. Registers are
numbered 0 to 15 for the architectural registers (0 is RAX, 4 is RSP, 5 is
RBP, 6 is RSI, 7 is RDI) and 16 to 31 for microcode temporaries.

=======  ==========  ================================================================
Bits     Name        Meaning
=======  ==========  ================================================================
[63]     ``eoi``     Last micro-op of its instruction
[62:59]  ``ilen``    Length of the parent instruction in bytes
[58:51]  ``op``      Operation (table below)
[50:46]  ``dst``     Destination register
[45:41]  ``src1``    First source register
[40:36]  ``src2``    Second source register, or the base register of a memory operand
[35]     ``mem``     The micro-op reads or writes memory at ``src2`` plus ``imm``
[34:33]  ``size``    Operand size: 0 byte, 1 word, 2 doubleword, 3 quadword
[32]     ``ucode``   The micro-op was read from the microcode store
[31:0]   ``imm``     Immediate, displacement or branch offset, sign-extended
=======  ==========  ================================================================

Fields that a row of section 4 does not name are zero, except ``size``,
which follows the rule of section 4.1. The operations that
the decoders produce are listed below. A microcode line may carry any 8-bit
value, which is passed on unchanged.

=========  ========  ==================================================
``op``     Name      Meaning
=========  ========  ==================================================
00h        NOP       No operation
10h+a      ALU       ALU operation a: 0 ADD, 1 OR, 2 ADC, 3 SBB, 4 AND, 5 SUB, 6 XOR, 7 CMP
18h        TEST      AND that sets flags only
20h        MOV       Register move, ``dst`` from ``src1``
21h        MOVI      ``dst`` from ``imm``
22h        LEA       ``dst`` from ``src2`` plus ``imm``
23h        MOVZX     Zero-extending move or load
24h        MOVSX     Sign-extending move or load
27h        IMUL      Signed multiply
30h        LOAD      ``dst`` from memory
31h        STORE     ``src1`` to memory
32h        PUSH      Push ``src1``
33h        POP       Pop into ``dst``
34h        PUSHIP    Push the address of the next instruction
40h+c      JCC       Branch on condition c, relative by ``imm``
50h+c      CMOVCC    Conditional move on condition c
60h+c      SETCC     Set byte on condition c
70h        JMP       Unconditional jump, relative by ``imm``
71h        JMPI      Indirect jump to ``src1``
=========  ========  ==================================================

The condition c is the low nibble of the x86 opcode (0 O, 1 NO, 2 B, ... 15 G).

4 Instruction classes
=====================

4.1 Operand decoding
--------------------

The opcode byte ``o`` is byte ``pcount``. If ``o`` is 0Fh the instruction has
two opcode bytes and ``o2`` is byte ``pcount`` + 1. Bytes 0 to ``pcount`` - 1
are the prefix bytes. Where the table of section 4.2 gives a ModRM byte ``m``,
it follows the last opcode byte, and its fields and the other terms are taken
as below.

================  ============================================================
Term              Value
================  ============================================================
``mod``           ``m[7:6]``
``reg``           ``{rex_r, m[5:3]}``
``n``             ``m[5:3]``, the opcode extension where the table names /n
``rm``            ``{rex_b, m[2:0]}``
``memop``         ``mod`` is not 3
``sib``           ``memop`` and ``m[2:0]`` is 4: one SIB byte ``s`` follows ``m``
``base``          ``{rex_b, s[2:0]}`` with a SIB byte, else ``rm``
``disp``          ``mod`` 1: one byte. ``mod`` 2, or ``mod`` 0 with ``s[2:0]`` 5 (with a SIB byte)
                  or ``m[2:0]`` 5 (without): four bytes. Else none (0)
``rex``           The last prefix byte is a REX byte (40h to 4Fh)
``rex_x``         ``rex`` and bit 1 of that byte
``indexed``       ``sib``, and ``s[5:3]`` is not 4 or ``rex_x`` is set
``fsgs``          A prefix byte is 64h or 65h
``asize``         A prefix byte is 67h
``lock``          A prefix byte is F0h
``osz``           3 if ``rex_w``, else 1 if ``opsize``, else 2
``ssz``           1 if ``osz`` is 1, else 3
``ib``            one immediate byte
``iz``            two immediate bytes if ``opsize`` and not ``rex_w``, else four
``r``             ``{rex_b, o[2:0]}`` for opcodes that name a register in their low bits
================  ============================================================

The displacement follows ``m`` and ``s``, and the immediate follows the
displacement, or the opcode where there is no ModRM byte. All are
little-endian and sign-extended to 32 bits. A byte position past 14 reads as
zero. ``size`` is 0 for the byte forms (even opcodes in the ALU
r/m, ALU acc,imm, TEST r/m,r, MOV r/m,r and MOV r,r/m rows, and 80h) and
``osz`` otherwise, unless the row says otherwise.
``dmem`` below stands for the fields ``src2`` = ``base``, ``mem`` = 1 and
``imm`` = ``disp``.

4.2 Instruction table
---------------------

Each instruction is simple (one micro-op, class S), a template of two or
three micro-ops (class T2 or T3) or microcoded (class M, section 5). The table
lists every instruction that is not microcoded, with the micro-ops that it
gives in program order. Any opcode that matches no row is microcoded, and so
are the forms of section 4.3 whose meaning the micro-ops cannot carry. ``t``
is temporary register 16.

.. list-table:: Instruction table
   :header-rows: 1

   * - Opcode
     - Condition
     - Class
     - Micro-ops
   * - ALU r/m,r and r,r/m: ``o & C4h`` = 00h, a = ``o[5:3]``
     - ``o[1]`` = 1, or ``mod`` = 3
     - S
     - ``o[1]`` = 1: ALU a, ``dst`` = ``src1`` = ``reg``, ``src2`` = ``rm`` or ``dmem``.
       ``o[1]`` = 0: ALU a, ``dst`` = ``src1`` = ``rm``, ``src2`` = ``reg``
   * - same
     - ``o[1]`` = 0, ``memop``, a = 7
     - T2
     - LOAD ``dst`` = t, ``dmem``; ALU 7, ``src1`` = t, ``src2`` = ``reg``
   * - same
     - ``o[1]`` = 0, ``memop``, a not 7
     - T3
     - LOAD ``dst`` = t, ``dmem``; ALU a, ``dst`` = ``src1`` = t, ``src2`` = ``reg``; STORE ``src1`` = t, ``dmem``
   * - ALU acc,imm: ``o & C6h`` = 04h
     - none
     - S
     - ALU ``o[5:3]``, ``dst`` = ``src1`` = 0, ``imm`` = ``iz`` (``o[0]`` = 1) or ``ib``
   * - 50h to 57h PUSH
     - none
     - S
     - PUSH ``src1`` = ``r``, ``size`` = ``ssz``
   * - 58h to 5Fh POP
     - none
     - S
     - POP ``dst`` = ``r``, ``size`` = ``ssz``
   * - 70h to 7Fh Jcc rel8
     - none
     - S
     - JCC ``o[3:0]``, ``imm`` = ``ib``, ``size`` = 3
   * - 80h, 81h, 83h group 1, a = n
     - ``mod`` = 3
     - S
     - ALU a, ``dst`` = ``src1`` = ``rm``, ``imm`` = ``iz`` (81h) or ``ib``
   * - same
     - ``memop``, a = 7
     - T2
     - LOAD ``dst`` = t, ``dmem``; ALU 7, ``src1`` = t, ``imm`` = immediate
   * - same
     - ``memop``, a not 7
     - T3
     - LOAD ``dst`` = t, ``dmem``; ALU a, ``dst`` = ``src1`` = t, ``imm`` = immediate; STORE ``src1`` = t, ``dmem``
   * - 84h, 85h TEST r/m,r
     - none
     - S
     - TEST, ``src1`` = ``reg``, ``src2`` = ``rm`` or ``dmem``
   * - 88h, 89h MOV r/m,r
     - none
     - S
     - ``mod`` = 3: MOV ``dst`` = ``rm``, ``src1`` = ``reg``. ``memop``: STORE ``src1`` = ``reg``, ``dmem``
   * - 8Ah, 8Bh MOV r,r/m
     - none
     - S
     - ``mod`` = 3: MOV ``dst`` = ``reg``, ``src1`` = ``rm``. ``memop``: LOAD ``dst`` = ``reg``, ``dmem``
   * - 8Dh LEA
     - ``memop``
     - S
     - LEA ``dst`` = ``reg``, ``src2`` = ``base``, ``imm`` = ``disp`` (``mem`` = 0)
   * - 90h NOP
     - ``rex_b`` = 0
     - S
     - NOP
   * - B8h to BFh MOV r,imm
     - ``rex_w`` = 0
     - S
     - MOVI ``dst`` = ``r``, ``imm`` = ``iz``
   * - C3h RET
     - none
     - T2
     - POP ``dst`` = t, ``size`` = 3; JMPI ``src1`` = t, ``size`` = 3
   * - C7h /0 MOV r/m,imm
     - ``mod`` = 3
     - S
     - MOVI ``dst`` = ``rm``, ``imm`` = ``iz``
   * - same
     - ``memop``
     - T2
     - MOVI ``dst`` = t, ``imm`` = ``iz``; STORE ``src1`` = t, ``dmem``
   * - C9h LEAVE
     - none
     - T2
     - MOV ``dst`` = 4, ``src1`` = 5, ``size`` = 3; POP ``dst`` = 5, ``size`` = ``ssz``
   * - E8h CALL rel32
     - none
     - T2
     - PUSHIP ``size`` = 3; JMP ``imm`` = four bytes, ``size`` = 3
   * - E9h JMP rel32, EBh JMP rel8
     - none
     - S
     - JMP ``imm`` = four bytes (E9h) or ``ib`` (EBh), ``size`` = 3
   * - F7h /0 TEST r/m,imm
     - ``mod`` = 3
     - S
     - TEST, ``src1`` = ``rm``, ``imm`` = ``iz``
   * - same
     - ``memop``
     - T2
     - LOAD ``dst`` = t, ``dmem``; TEST ``src1`` = t, ``imm`` = ``iz``
   * - FFh /2 CALL r/m
     - ``mod`` = 3, ``rm`` not 4
     - T2
     - PUSHIP ``size`` = 3; JMPI ``src1`` = ``rm``, ``size`` = 3
   * - same
     - ``mod`` = 3, ``rm`` = 4
     - T3
     - MOV ``dst`` = t, ``src1`` = 4, ``size`` = 3; PUSHIP ``size`` = 3; JMPI ``src1`` = t, ``size`` = 3
   * - same
     - ``memop``
     - T3
     - LOAD ``dst`` = t, ``dmem``, ``size`` = 3; PUSHIP ``size`` = 3; JMPI ``src1`` = t, ``size`` = 3
   * - FFh /4 JMP r/m
     - ``mod`` = 3
     - S
     - JMPI ``src1`` = ``rm``, ``size`` = 3
   * - same
     - ``memop``
     - T2
     - LOAD ``dst`` = t, ``dmem``, ``size`` = 3; JMPI ``src1`` = t, ``size`` = 3
   * - FFh /6 PUSH r/m
     - ``mod`` = 3
     - S
     - PUSH ``src1`` = ``rm``, ``size`` = ``ssz``
   * - same
     - ``memop``
     - T2
     - LOAD ``dst`` = t, ``dmem``, ``size`` = ``ssz``; PUSH ``src1`` = t, ``size`` = ``ssz``
   * - 0Fh 80h to 8Fh Jcc rel32
     - none
     - S
     - JCC ``o2[3:0]``, ``imm`` = four bytes, ``size`` = 3
   * - 0Fh 40h to 4Fh CMOVcc
     - none
     - S
     - CMOVCC ``o2[3:0]``, ``dst`` = ``src1`` = ``reg``, ``src2`` = ``rm`` or ``dmem``
   * - 0Fh 90h to 9Fh SETcc
     - ``mod`` = 3
     - S
     - SETCC ``o2[3:0]``, ``dst`` = ``rm``, ``size`` = 0
   * - same
     - ``memop``
     - T2
     - SETCC ``o2[3:0]``, ``dst`` = t, ``size`` = 0; STORE ``src1`` = t, ``dmem``, ``size`` = 0
   * - 0Fh B6h MOVZX, 0Fh BEh MOVSX, of a byte
     - none
     - S
     - MOVZX or MOVSX ``dst`` = ``reg``, ``src1`` = ``rm`` (``mod`` = 3) or ``dmem``
   * - 0Fh AFh IMUL r,r/m
     - none
     - S
     - IMUL ``dst`` = ``src1`` = ``reg``, ``src2`` = ``rm`` or ``dmem``
   * - 0Fh 1Fh NOP r/m
     - none
     - S
     - NOP

In the template rows the micro-ops take the row's ``size`` unless one is
named, and only the last micro-op has ``eoi`` set. Every micro-op that the
decoders produce carries ``ilen`` = the slot's length and ``ucode`` = 0.

4.3 Microcoded instructions
---------------------------

Each microcoded instruction starts a flow at the entry point below. Every
other opcode that section 4.2 does not cover starts the undefined-opcode flow
at 000h, and so does every instruction of the following forms, whatever its
row, because a micro-op has no field for their address or operand.

* ``lock``.
* A ``memop`` other than in 0Fh 1Fh NOP r/m, with ``mod`` 0 and ``m[2:0]`` 5
  without a SIB byte (RIP-relative), with ``mod`` 0 and ``s[2:0]`` 5 (no
  base), ``indexed``, with ``asize``, or with ``fsgs`` except in 8Dh LEA.
* A4h, A5h, AAh and ABh with ``asize``, and A4h and A5h with ``fsgs``.
* B8h to BFh with ``rex_w`` (an eight-byte immediate), and 90h with
  ``rex_b`` (XCHG).
* Without ``rex``, a byte form that names register 4 to 7 (AH, CH, DH or
  BH): ``reg`` in the byte forms of the ALU r/m, TEST r/m,r, MOV r/m,r and
  MOV r,r/m rows, or ``rm`` with ``mod`` = 3 in those rows, in 80h, in 0Fh
  90h to 9Fh and in 0Fh B6h and BEh.
* 0Fh B7h and BFh, MOVZX and MOVSX of a word.

==========================================  ============
Instruction                                 Entry point
==========================================  ============
undefined opcode, ``pcount`` above 4, UD2   000h
F7h /6 DIV                                  040h
F7h /7 IDIV                                 080h
A4h, A5h MOVS, with or without ``rep``      0C0h
AAh, ABh STOS, with or without ``rep``      100h
C8h ENTER                                   140h
CCh INT3, CDh INT                           180h
0Fh A2h CPUID                               1C0h
0Fh 05h SYSCALL                             200h
==========================================  ============

The instruction's parent fields are kept for its flow: ``reg``, ``base``
(``rm`` where there is no SIB byte, 0 where there is no ModRM byte),
``size``, ``ilen``, ``opsize``, ``rep``, ``rex_w``, ``memop`` (0 with no
ModRM byte), the byte-form flag, set for A4h and AAh, whose ``size`` is
then 0, and ``pimm``, which is the immediate where
the instruction has one and otherwise ``disp``. The microcoded rows above
have a ModRM byte only for F7h, and ``reg`` is 0 for those without one. CDh has an ``ib`` immediate, and C8h has two
immediate bytes, taken as ``pimm``, followed by one more. For an undefined
opcode ``reg``, ``base``, ``memop``, ``pimm`` and the byte-form flag are zero
and ``size`` is ``osz``. UD2 is 0Fh 0Bh.

MOVS and STOS are microcoded in every form, because their pointer steps
follow the direction flag, which the decoder cannot see. The forms with and
without ``rep`` start the same flow, which tells them apart by the parent's
``rep`` bit (``cond`` 0, section 5.1).

4.4 Passes through the decoders
-------------------------------

A group is decoded in one or more passes, one pass per cycle. The number of
simple decoders is the parameter ``SIMPLE_DECODERS`` (S, 3 to 5). Instructions
are taken in program order, and an instruction joins the current pass unless
it would bring the pass above S simple instructions, above one template or
microcoded instruction, or above six micro-ops (a microcoded instruction
counts as none). A microcoded instruction ends its pass. The passes only
change timing, never the order or content of the micro-ops.

5 Microcode store
=================

5.1 Line format
---------------

The store holds 2,048 lines of 64 bits. A line is one micro-op and its
sequencing field, in the format below.

=======  ============  ===========================================================
Bits     Name          Meaning
=======  ============  ===========================================================
[63:62]  ``seq``       0 next line, 1 jump, 2 end of flow, 3 jump if ``cond`` holds
[61:59]  ``cond``      0 ``rep``, 1 ``opsize``, 2 ``rex_w``, 3 ``memop``, 4 byte form, 5 to 7 never
[58:48]  ``target``    Jump target address
[47:40]  ``op``        Operation
[39:35]  ``dst``       Destination register
[34:30]  ``src1``      First source register
[29:25]  ``src2``      Second source or base register
[24]     ``mem``       Memory flag
[23:22]  ``size``      Operand size
[21]     ``dst_p``     ``dst`` is the parent's ``reg``
[20]     ``src1_p``    ``src1`` is the parent's ``reg``
[19]     ``src2_p``    ``src2`` is the parent's ``base``
[18]     ``size_p``    ``size`` is the parent's ``size``
[17]     ``imm_p``     ``imm`` is the parent's ``pimm``
[16:0]   ``imm17``     Immediate, sign-extended to 32 bits, where ``imm_p`` is 0
=======  ============  ===========================================================

Each line gives one micro-op at the rename port with ``eoi`` = 1 exactly when
``seq`` is 2, ``ilen`` from the parent, ``ucode`` = 1 and the other fields as
the line and its substitution flags say.

5.2 Sequencing
--------------

A flow starts at its entry point, or at the redirect address where the patch
table matches it (section 5.3). The sequencer reads four sequential lines per
cycle, at addresses A to A+3 modulo 2,048. In program order, the first line
that ends the flow or takes a jump ends the read: the lines after it are
dropped, and the next read starts at the jump target. Otherwise the next read
starts at A+4. A conditional jump that is not taken acts as ``seq`` 0. A flow
runs until a line with ``seq`` 2 or a flush. Jump targets are not patched.

At most one flow runs at a time. The micro-ops of a flow reach rename after
those of older instructions and before those of younger ones.

5.3 Patch table
---------------

The patch table has 16 entries. An entry point that equals the match address
of a valid entry is replaced by that entry's redirect address, the
lowest-numbered matching entry winning.

6 Rename port and queue
=======================

6.1 Micro-op presentation
-------------------------

In each cycle the block presents up to six micro-ops, in program order from
lane 0, with the valid lanes contiguous from lane 0. Rename must take every
presented micro-op in that cycle. Each presented micro-op uses one credit.

6.2 Credits
-----------

The credit count is 48 after a core reset. It falls by one for each micro-op
presented and rises by ``rn_credit_return`` in each cycle. Rename returns at
most one credit per micro-op presented, and never more than six in a cycle.
The block presents micro-ops only while it holds credits for them, so at most
48 are outstanding. A return is counted one ``core_clk`` cycle after the edge
that samples it, and ``CREDITS`` (section 9) reads the count at one
``core_clk`` edge during the access.

6.3 Queue
---------

The queue holds 384 micro-ops. Decoding stops when it is near full, so no
micro-op is ever dropped for want of room.

7 Resets
========

7.1 Core reset
--------------

``core_rst_n`` is asserted asynchronously and released synchronously inside
the block. From the moment it falls, ``dg_ready`` and ``rn_uop_valid`` are
low. While it is in effect and up to and including the second rising edge of
``core_clk`` after it rises, no group is accepted, ``rn_credit_return`` is
ignored and
every stage, the queue and any flow are emptied. Afterwards the credit count
is 48, ``CTRL``, ``STORE_ADDR``, the holding register, the BIST bits of
``STATUS`` and ``BIST_CTRL``, and ``BIST_FAIL`` are zero, and every patch-table entry reads as zero (invalid). The store
contents survive. ``dg_ready`` stays low until software sets
``CTRL.decode_enable``.

An AHB-Lite access whose address phase is taken while the fabric side's copy
of the core reset is asserted, or that is waiting for the core side when it
asserts, ends with an ERROR response. A store write that such an access
carried may or may not have been made, and no other state changes. The copy
asserts at
most four ``fab_clk`` cycles after ``core_rst_n`` falls and releases between
four and six ``fab_clk`` cycles after ``core_rst_n`` rises.

Each reset must be held asserted for at least four cycles of ``fab_clk`` and
four cycles of ``core_clk``, with both clocks running, so that both ends of
the control-port handshake see it.
Rename must not return, after a core reset, credits for micro-ops presented
before it.

7.2 Fabric reset
----------------

``fab_rst_n`` is asserted asynchronously. While the slave's own copy of it is
asserted, ``hreadyout`` is low, ``hresp`` is OKAY and no address phase is
taken. The copy releases at the second rising edge of ``fab_clk`` after
``fab_rst_n`` rises, and ``hreadyout`` rises at the next edge. ``hrdata`` is
zero after a fabric reset. The
interconnect must hold ``hready`` low while ``hreadyout`` is low. A fabric
reset neither repeats nor loses a completed transfer. A transfer whose data
phase has not ended when the fabric reset asserts is abandoned, and takes
effect at most once. Decode, the rename port and every register keep working
through a fabric reset.

8 Timing behaviour
==================

8.1 Latency
-----------

Latency is counted from the edge at which a group is accepted to the edge
after which its micro-op is presented, with the queue empty, no back-pressure
and no older flow running. A simple instruction is presented within 9 cycles
of acceptance and the first micro-op of a flow within 12, for any group.

8.2 Throughput
--------------

With micro-ops and credits available, six micro-ops are presented per cycle.
A straight-line flow gives four micro-ops per cycle. The decoders take one
pass per cycle, so a group of up to S simple instructions is decoded in one
cycle and a group of six in two when S is below six.

8.3 Flush
---------

``bf_flush`` is captured at edge F. Every edge at which it is high is a flush
of its own, so a pulse of several cycles repeats the flush. At edge F+1 every stage and the queue are
emptied and any flow is cancelled. Groups accepted up to and including edge
F+1 are discarded, and groups accepted from edge F+2 on are decoded. From
edge F+1 no micro-op of a discarded group is presented: ``rn_uop_valid`` is
low in the cycle after edge F+1. Micro-ops presented before edge F+1 count as
sent and keep their credits, and micro-ops read from the queue but not
presented use none. A credit return in a flush cycle is counted as usual.

9 Control registers
===================

9.1 Access rules
----------------

The control port is an AHB-Lite slave on ``fab_clk``. Every register lives in
the core clock domain, and every access crosses to it and back, with
``hreadyout`` held low until the answer returns. ``hreadyout`` and
``hresp`` pass one AND gate with the slave's fabric reset copy after their
registers, so that both are low while it is asserted. Only 32-bit accesses
(``hsize`` 2) to word-aligned addresses in the map are served. Any other
access, and any access refused below, ends with a two-cycle ERROR response
and changes nothing. ``haddr[11:0]`` is decoded. Idle and busy transfers get
a zero-wait OKAY response.

The store port can be taken by software only while ``CTRL.decode_enable`` is
clear, ``STATUS.empty`` is set and BIST is not running. Writes to
``STORE_CMD``, ``PATCH`` entries and ``BIST_CTRL`` are refused otherwise.
Setting ``CTRL.decode_enable`` while BIST runs is refused.

9.2 Register map
----------------

The registers are listed below. Unnamed bits read as zero and are ignored on
writes.

=========  ===============  ======  =====================================================
Offset     Name             Access  Fields
=========  ===============  ======  =====================================================
000h       ``CTRL``         RW      [0] ``decode_enable``
004h       ``STATUS``       RO      [0] ``empty``: no group, micro-op or flow in the block.
                                    [1] ``bist_busy``. [2] ``bist_done``. [3] ``bist_pass``.
                                    ``bist_done`` and ``bist_pass`` read 0 while BIST runs
008h       ``STORE_ADDR``   RW      [10:0] store line address
00Ch       ``STORE_LO``     RW      Holding register, bits 31:0 of a line
010h       ``STORE_HI``     RW      Holding register, bits 63:32 of a line
014h       ``STORE_CMD``    WO      Write [0] = 1: write the holding register to the line
                                    at ``STORE_ADDR``. Write [1] = 1: read that line into
                                    the holding register. Either one then adds 1 to
                                    ``STORE_ADDR``, modulo 2,048. Reads as zero
018h       ``BIST_CTRL``    RW      Write [0] = 1: start BIST. Reads [0] busy, [1] done,
                                    [2] pass. Done and pass read 0 while BIST runs
01Ch       ``BIST_FAIL``    RO      [7:0] store macros, [13:8] queue banks 0 to 5
020h       ``CREDITS``      RO      [5:0] credit count
040h+4k    ``PATCH`` k      RW      k = 0 to 15. [31] valid, [26:16] match, [10:0] redirect
=========  ===============  ======  =====================================================

A write with both bits of ``STORE_CMD`` set performs the write only. A
``STORE_CMD`` or ``BIST_CTRL`` write of zero ends with OKAY and does nothing,
whatever the state of the store port. Writes to the read-only registers end
with OKAY and are ignored. ``hrdata`` keeps its last value except in the
data phase of a read that ends with OKAY.

9.3 BIST
--------

BIST runs March C- with two data backgrounds, all zeros and alternating
01b, over all 14 macros, the store macros four at a time. It takes about
11,000 cycles of ``core_clk``. ``BIST_FAIL`` bit k is set when store macro k
(way ``k mod 4``, upper half of the address space for k of 4 and above) or
queue bank k-8 fails. BIST leaves the store contents undefined, so the store
must be loaded again after it.

10 Requests that meet
=====================

The cases below, where two requests meet on one resource in the same cycle,
have the outcome given.

===============================================  =================================================
Case                                             Outcome
===============================================  =================================================
``bf_flush`` and an accepted group               The group is discarded (section 8.3)
``bf_flush`` and ``rn_credit_return``            The credits are counted
``bf_flush`` during a flow                       The flow is cancelled at F+1
``bf_flush`` during BIST or a store access       No effect on either
Store write, read or patch write during decode   ERROR, as are BIST start and these while
or a flow, or while the block is not empty       micro-ops remain anywhere in the block
BIST start while BIST runs                       ERROR
``decode_enable`` set during BIST                ERROR
Core reset and an AHB access                     ERROR (section 7.1)
Fabric reset and an AHB access                   Abandoned, at most once (section 7.2)
Core reset and a decode group or credit          Not accepted, not counted (section 7.1)
===============================================  =================================================
