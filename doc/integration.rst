.. ============================================================================
.. integration.rst -- Polecat-MS notes for chip integration
.. ============================================================================

==============================
Polecat-MS integration notes
==============================

Polecat-MS sits between the length decoder and rename in each of the 64
cores. It takes decode groups on its west edge and presents up to six
micro-ops per cycle to rename on its east edge, under credits. The branch
unit's flush and a 32-bit AHB-Lite control port enter on the north edge. The
block is one flat hard macro on one always-on supply, with two clocks and
full scan. Its ports, formats, registers and timing behaviour are specified
in the interface datasheet. These notes cover what the chip needs around it.

Measured figures name the run of the implementation runs table or the
commit that gave them.

1 Deliverables
==============

The block is handed over as the views listed below. Each is built by the
project's flow from a clean checkout and the installed tools.

.. list-table:: Deliverables
   :header-rows: 1
   :widths: 20 44 36

   * - View
     - Content
     - State
   * - GDS
     - Routed layout of ``polecat_ms``
     - ``make gds``, copied by ``make views``
   * - LEF abstract
     - Outline, pins, routing obstructions, supply pins on M9
     - ``make views`` (``write_abstract_lef``)
   * - Liberty model
     - Port timing at the slow and fast corners, clock insertion delay
     - ``make views``, one OpenROAD session for each corner, from the
       hand-off SDC without driving cells
   * - Netlist
     - Routed Verilog netlist with scan chains, without taps and fill
     - ``make views``
   * - SPEF
     - Extracted parasitics of the routed block
     - ``make views``, one file for each corner from the kit's one rule set
   * - SDC
     - Constraints of the ``func`` mode, as read by the timing models
     - ``make views`` writes the ``func`` mode without driving cells. The
       ``shift`` mode is handed over as ``constraints/shift.sdc``. Port
       delays still refer to a register clock pin
   * - Power figures
     - Idle, simple-only and full-load power on the routed database
     - Scripted (``make power``), not run, because it needs the routed
       database
   * - Documents
     - Interface datasheet, implementation plan, these notes
     - Written

2 Outline and pins
==================

The outline is a 1.6:1 rectangle, long from west to east, sized for 48%
starting utilization (implementation plan, section 8.1). For the frozen RTL
the core is 202.50 x 126.63 um and the die, which adds 2.16 um on each side,
is 206.82 x 130.95 um. The LEF abstract gives the final figures.

The pins are placed by edge as listed below. Pin order along each edge
follows the slots and lanes, so the neighbours' pins should follow the same
order to keep the buses straight.

=======  ====================================  ===============================================
Edge     Ports                                 Order
=======  ====================================  ===============================================
West     ``dg_valid``, ``dg_ready``, group     ``dg_valid`` and ``dg_ready`` at the north end,
         fields, 800 pins                      then slot 0 to slot 5 from north to south
East     ``rn_uop_valid``, ``rn_uop``,         Lane 0 to lane 5 from north to south, then
         ``rn_credit_return``, 393 pins        ``rn_credit_return`` at the south end
North    AHB-Lite, clocks and resets           At the centre of the edge
North    ``bf_flush``                          In the east half
South    ``scan_en``, ``scan_in``,             Chains 0 to 7 in the west part, chains 8 to 15
         ``scan_out``                          in the east part
=======  ====================================  ===============================================

Pins are on M4 and M6 on the west and east edges and on M5 on the north and
south edges, and no pin is above M7.

3 Clocks
========

The block has the two clocks below. They are asynchronous, and no phase or
frequency relation is needed between them, because all crossings are
synchronised inside the block.

============  =============  ==============  ==================  ======
Port          Functional     Scan shift      Setup uncertainty   Hold
============  =============  ==============  ==================  ======
``core_clk``  850 MHz        100 MHz         35 ps               8 ps
``fab_clk``   500 MHz        100 MHz         60 ps               8 ps
============  =============  ==============  ==================  ======

Both clock pins are at the centre of the north edge. The setup uncertainty
in scan shift is 300 ps on both clocks. Setup is checked at SS (0.63 V,
100 C) and hold at every corner, with these uncertainties.

``scan_en`` must be 0 in functional operation. In scan shift it is 1, both
clock ports are driven at 100 MHz, the clock gates inside are open and the
SRAM macros are disabled. Chains 0 to 14 shift on ``core_clk`` and hold 313
or 314 flip-flops each, and chain 15 shifts on ``fab_clk`` and holds 78
(run r03).

4 Resets
========

4.1 Requirements
----------------

``core_rst_n`` resets the core clock domain and ``fab_rst_n`` the fabric clock
domain. Both are active low. They may be asserted and released at any time,
asynchronously to both clocks, and each may be asserted alone. Each must be
held low for at least four ``fab_clk`` cycles (8 ns at 500 MHz), with both
clocks running, so that both ends of the control-port handshake see it. The
synchronisers inside release each reset on its own clock.

4.2 Effect at the ports
-----------------------

The effect of each reset at the ports is listed below. The interface
datasheet, section 7, gives the full behaviour.

.. list-table:: Resets at the ports
   :header-rows: 1
   :widths: 22 42 36

   * - Ports
     - ``core_rst_n`` low
     - ``fab_rst_n`` low
   * - ``dg_ready``
     - Low from the moment the reset falls, also with the clock stopped.
       After release it stays low until software sets ``CTRL.decode_enable``
     - Unaffected
   * - ``rn_uop_valid``
     - Low from the moment the reset falls. Every stage and the queue are
       emptied
     - Unaffected
   * - ``rn_credit_return``
     - Ignored up to the second ``core_clk`` edge after release. The count
       then restarts at 48
     - Counted as usual
   * - ``hreadyout``, ``hresp``
     - An access to a register ends with ERROR, including one that is waiting
       when the reset asserts
     - ``hreadyout`` low and ``hresp`` OKAY from the moment the reset falls.
       ``hreadyout`` rises at the third ``fab_clk`` edge after release
   * - Registers and store
     - Control registers cleared, credit count 48, patch table invalid. The
       store contents are kept
     - Registers kept. A transfer in its data phase is abandoned and takes
       effect at most once

After a core reset, software must write the patch table again and set
``CTRL.decode_enable`` before decoding resumes. At power-up the store must
first be loaded over the control port.

5 Control port
==============

The control port is an AHB-Lite slave on ``fab_clk`` with 32-bit address and
data. Only 32-bit accesses to word-aligned addresses of its map are served,
``haddr[11:0]`` is decoded, and any other access ends with a two-cycle
ERROR. ``hburst``, ``hprot`` and ``hmastlock`` are not used. All registers
live on ``core_clk``, so each access holds ``hreadyout`` low until its
answer returns across the handshake. Idle and busy transfers get a zero-wait
OKAY.

The port departs from AHB-Lite in one respect. ``hreadyout`` is low, not high,
while the slave's copy of the fabric reset is asserted, and the slave takes
no address phase then. The interconnect must hold ``hready`` low while
``hreadyout`` is low, so that no transfer to the block completes while the
block cannot take it.

The store is loaded by one write of ``STORE_ADDR`` and then three writes for
each line (``STORE_LO``, ``STORE_HI`` and ``STORE_CMD``), because the address
advances with each command, which makes 6,145 writes for the 2,048 lines.
Store access, patch writes and a BIST start are refused with ERROR unless
decode is disabled, the block is empty and BIST is idle (interface datasheet,
section 9.1). BIST leaves the store contents undefined, so the store must be
loaded again after it.

6 Supply and layers
===================

The block has one always-on supply, VDD and VSS, with no power switch,
retention or power intent file. Bumps lie on a 50 um grid over the block,
alternating VDD and VSS, and each bump feeds the block's M9 straps under a
16 um pad. M8 and M9 carry the block's supply mesh, and signals use M1 to M7.
The block therefore takes all layers from M1 to M9 over its outline, and
chip signals route around it.

The block's static IR drop limit is 3% at 1.25 times its full-load power,
which is 2.4% at full load, counted from its bumps down. Drops above the
bumps add to it and belong to the chip's share. Full-load power is estimated
at 55 to 75 mW (plan estimate). The block assumes the bump grid aligned so
that a VSS and VDD pair stands side by side over the centre of its queue
cluster, 25 um west and east of it. For the frozen RTL's floorplan that puts
a VSS bump at (99.307, 65.456) um and a VDD bump at (149.307, 65.456) um in
die coordinates, with rows of bumps at y = 15.456, 65.456 and 115.456 um and
six bumps of each rail over the die. ``make bumps`` writes these positions
and their feed points on the M9 straps into the sign-off configuration. An
earlier alignment with the pair one above the other gave two rows and four
bumps of each rail.

The drop at the floorplan was analysed at 75 mW with the grid in that
position and shifted 25 um in x and y (commit 5d4f517, floorplan of run r03),
with the results below. They are estimates, because the cells are not yet
placed and the macro power is estimated (implementation plan, section 7.2).

=========  ==========  ==========
Bumps      VDD drop    VSS drop
=========  ==========  ==========
Aligned    3.24%       3.70%
Shifted    2.18%       2.40%
Limit      2.4%        2.4%
=========  ==========  ==========

The estimate with the pair one above the other (the earlier alignment)
exceeds the limit on both rails, with the worst points on the queue macros.
The shifted grid has three rows of bumps over the die, as the alignment
above does. The routed figure comes from the sign-off ``ir`` check.

7 Port budgets
==============

Port budgets count from the block's mean clock arrival at its port
registers, which the Liberty model will give. The outside budget is the part
of the cycle left to the neighbour: clock to output and wire for an input,
wire and setup for an output. The budgets are listed below.

==============================================  =========  ============  ============
Ports                                           Clock      Input (ps)    Output (ps)
==============================================  =========  ============  ============
``dg_valid``, ``dg_inst_valid``, ``dg_bytes``,  core       530
``dg_length``, ``dg_prefix``
``dg_ready``                                    core                     530
``rn_uop_valid``, ``rn_uop``                    core                     590
``rn_credit_return``                            core       590
``bf_flush``                                    core       650
AHB-Lite                                        fabric     800           800
``scan_en``, chains 0 to 14                     core       530           590
Chain 15                                        fabric     530           590
==============================================  =========  ============  ============

In scan shift each port has 3,000 ps outside. The minimum outside delay is 0
on all ports. The block expects its inputs to be driven with at least the
strength of a ``BUFx2_ASAP7_75t_R`` and its outputs to see no more than
4 fF.

After placement in run r03, with ideal clocks, the worst path from an input
port has -2.0 ps of slack at SS and the worst path to an output port
+166.2 ps. The port timing of the Liberty model follows the clock tree and
repair.

8 Neighbours
============

8.1 Length decoder
------------------

The length decoder is adjacent on the west edge. The block expects it to:

- drive ``dg_valid`` and the group fields from registers on ``core_clk``,
  within the 530 ps budget, and capture ``dg_ready`` within the same budget
- hold a group unchanged until the edge at which ``dg_valid`` and
  ``dg_ready`` are both high
- give the slots in program order, slot 0 first, each with 15 bytes from the
  instruction's first byte, its length and the prefix summary of the interface
  datasheet, section 2.2
- not count on a group accepted at or before edge F+1 of a flush, because the
  block discards it, and send the redirected stream from edge F+2 on

Valid slots need not be contiguous, and a group with no valid slot is
accepted and yields nothing. ``dg_ready`` is low through a core reset and
until software enables decode.

8.2 Rename
----------

Rename is on the east edge. The block expects it to:

- take every presented micro-op in the cycle in which it is presented, since
  the block has no other back-pressure than credits
- have room for 48 micro-ops, the credit count after a core reset and the
  most that the block can have outstanding
- return credits on ``rn_credit_return``, at most one for each micro-op
  presented and at most six in a cycle, from a register within the 590 ps
  budget
- return the credits of micro-ops presented before a flush as usual, since
  they count as sent
- return no credit after a core reset for micro-ops presented before it,
  because the block restarts its count at 48

Micro-ops are presented in program order from lane 0, the valid lanes are
contiguous from lane 0, and ``eoi`` marks the last micro-op of each
instruction (interface datasheet, sections 3 and 6).

8.3 Branch unit
---------------

The branch unit is across the core, which is why the flush has the largest
budget. The block expects it to:

- drive ``bf_flush`` from a register on ``core_clk`` within the 650 ps budget
- raise ``bf_flush`` for one cycle for each flush, because every cycle in
  which it is high is taken as a flush of its own

The block captures the flush at edge F. From edge F+1 no micro-op older than
the flush is presented, and any running flow is cancelled (interface
datasheet, section 8.3). The block makes no branch prediction. Branch
micro-ops go to rename like any other, and a redirect reaches the block
as a flush followed by new groups from the length decoder. A flush has no
effect on BIST or on a store access.

9 Power figures
===============

Power will be reported for the three workloads below, on the routed
database with activity from the block's testbench. The report is scripted
(``make power``) and has not run, because the routed database does not exist
yet. The targets are those of the implementation plan, section 6.2.

=============  ===================================================================
Workload       Activity
=============  ===================================================================
Idle           No input, queue drained, control port quiet
Simple-only    A stream of simple instructions at full rate, no microcode read
Full load      Decoders and sequencer busy in turn, queue written and read every
               cycle
=============  ===================================================================

In any workload at most four of the eight store macros are enabled in a
cycle.
