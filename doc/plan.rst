.. ============================================================================
.. plan.rst -- Polecat-MS implementation plan
.. ============================================================================

================================
Polecat-MS implementation plan
================================

Polecat-MS is the micro-op sequencer, merge and micro-op queue of a six-wide
x86 decoder. It takes decode groups of up to six instructions from the length
decoder, turns each instruction into micro-ops and writes them in program
order into a 384-entry queue, from which rename reads up to six per cycle
under credits. The block is implemented flat as one level, ``polecat_ms``, in
the ASAP7 PDK at 850 MHz. It holds 41,031 standard cells after synthesis
(run r03), against a planned size of about 48,000, and 14 SRAM macros on one
always-on supply. What is seen at the ports and in the registers is specified
in the interface datasheet, and the signals between the units in the units
and pipeline document.

The flow has been run to detailed placement. Measured figures name the run of
the runs table or the commit that gave them. Other figures are derived from
the clock, the macro views and the floorplan rules, or are marked as plan
estimates. Figures that rest on the typical-only macro views are estimates.

1 Design and data flow
======================

1.1 Data flow
-------------

Data enters on the west edge and leaves on the east edge. A decode group is
captured in a two-entry input buffer, classified in D1, which also plans the
passes of the group through the decoders, and decoded in D2. Simple
instructions go to the simple decoders, one micro-op each. Template
instructions of two to four micro-ops and microcoded instructions go to the
single complex decoder. A template instruction gives its micro-ops directly
in D2. A microcoded instruction gives an entry point, which the patch table
may redirect and which starts a flow in the sequencer.

The sequencer reads four sequential lines per cycle from a store of 2,048
lines held in eight ``fakeram_256x64`` macros, four-way interleaved. The four
lines are un-rotated into lanes, cut after the first jump or flow end, and
completed by four expanders, which substitute register, size and immediate
fields from the parent instruction. The merge crossbar places the micro-ops
of up to ten sources (the simple decoders, the complex decoder and the four
expander lanes) into six slots in program order. The queue rotates the slots
onto six ``fakeregfile_64x64`` banks, reads up to six entries per cycle and
presents them to rename.

The control port is an AHB-Lite slave on ``fab_clk``. It loads the store at
boot, writes the patch table, sets the decode enable and starts the memory
BIST. Its accesses cross to ``core_clk`` by a toggle handshake.

1.2 Units
---------

The units are listed below with their synthesized cell counts at
``SIMPLE_DECODERS`` = 5 from run r03 (RTL of commit af18c37), beside the plan
estimates. Synthesis gives 41,031 cells, 4,795 flip-flops and 61 clock gates,
against an estimate of 47,600 and a planned size of about 48,000. The
sequencer's count includes the patch table and the four expanders, which are
instantiated inside it.

.. list-table:: Units
   :header-rows: 1
   :widths: 24 10 40 12 12

   * - Module
     - Stages
     - Contents
     - Cells, r03
     - Plan estimate
   * - ``decode_input``
     - A
     - Two-entry group buffer, input capture gates, ``dg_ready``
     - 3,413
     - 2,500
   * - ``decode_steer``
     - D1
     - Six ``inst_classify`` copies, operand extraction, pass plan,
       steering, D2 valid bits
     - 11,373
     - 3,000
   * - ``simple_decoder``
     - D2
     - One micro-op per instruction, 5 copies of 421 cells
     - 2,105
     - 14,000
   * - ``complex_decoder``
     - D2
     - Templates of up to four micro-ops, entry points, parent bundle
     - 1,267
     - 4,500
   * - ``microcode_sequencer``
     - S, E
     - Flow state and next-address loop, ``patch_match`` (16 entries,
       lowest-numbered match wins), four ``uop_expander``
     - 5,068
     - 6,600
   * - ``microcode_store``
     - S
     - Eight ``store_ram``, port arbitration, four-macro assertion
     - 1,689
     - 1,000
   * - ``uop_merge``
     - M1
     - Crossbar of ``SIMPLE_DECODERS`` + 5 sources into 6 slots
     - 4,701
     - 7,000
   * - ``uop_queue``
     - M2, R, O
     - Six ``queue_ram``, pointers, bypass, credits
     - 9,008
     - 5,500
   * - ``control_port``
     -
     - AHB-Lite slave, registers, handshake, reset synchronisers
     - 1,318
     - 2,000
   * - ``memory_bist``
     -
     - March C- over the 14 macros
     - 1,065
     - 1,500
   * - ``polecat_ms``
     -
     - Five root gates and top-level glue
     - 24
     -
   * - Total
     -
     -
     - 41,031
     - 47,600

Steering is nearly four times its estimate and the simple decoders about a
seventh of theirs, because the operand extraction of all six instructions
(opcode position, ModRM, SIB, displacement and immediate fields) is done
once in D1, where the pass plan needs it. Each simple decoder then only maps
fields and cuts and sign-extends its displacement and immediate. Run r01
(commit 4b3d1f4) gave 47,243 cells with a serial pass plan in D1, and the
restructure of r03 took steering from 17,815 to 11,373 cells.

Macros, clock gates and synchronisers sit behind the wrappers ``store_ram``,
``queue_ram``, ``clock_gate``, ``sync_cell`` and ``reset_sync``.

2 Pipeline and latency
======================

2.1 Stages
----------

Each stage is one ``core_clk`` cycle. The edge of each stage is counted from
the edge at which a group is accepted (edge 0), for a simple instruction and
for the first micro-op of a flow, as listed below. An instruction that waits
for an earlier pass of its group reaches D2 one edge later for each pass
ahead of it.

=====  ======  ======  ==================================================================
Stage  Simple  Flow    Register loaded at the edge
=====  ======  ======  ==================================================================
A      0       0       Group in the input buffer
D1     1       1       Classes, micro-op counts and pass plan of the group
D2     2       2       Decoder outputs, or the entry point and parent bundle
S              3       Patched entry point on the store macros' address pins
E              4       Four lines un-rotated, cut and substituted
M1     3       5       Six slots in program order
M2     4       6       Slots rotated and written into the banks
R      5       7       Up to six entries read and rotated into lanes
O      6       8       Output registers on the rename port
=====  ======  ======  ==================================================================

When M2, the banks and R are empty and the credits cover M1, M1 goes
straight to O at the next edge. This bypass removes M2 and R, so O is loaded
at edge 4 for a simple instruction and at edge 6 for a flow. Template
micro-ops skip E and reach M1 one edge after D2, like simple ones.

2.2 Passes
----------

A group is decoded in one or more passes, one per cycle, by the rule of the
interface datasheet, section 4.4. A pass holds at most ``SIMPLE_DECODERS``
simple instructions, one template or microcoded instruction and six
micro-ops, and a microcoded instruction ends its pass. D1 plans all passes
when it takes the group, so each later stall term comes from a register.
While a flow runs, ``flow_busy_q`` holds D2, and the younger simple
micro-ops wait there until M1 has taken the flow's last line.

2.3 Latency
-----------

Latency is counted with the queue empty, no back-pressure and no older flow
running, to the edge after which the micro-op is presented. The worst group
for a simple instruction is five template instructions followed by it, and
for a flow five template instructions followed by the microcoded one. The
single complex decoder takes one template per pass. The simple instruction
joins the fifth template's pass, since at most four template micro-ops and
one simple one make five. The microcoded instruction cannot share a pass
with a template and takes a sixth pass. Each earlier pass leaves M1 by the
bypass in the next cycle, so the queue stays empty and 48 credits cover all
of them. The derivation is listed below.

===================================  =============  ==========  ========  =====
Case                                 Passes ahead   D2 edge     O edge    Limit
===================================  =============  ==========  ========  =====
Lone simple instruction              0              2           4         9
Lone flow, first micro-op            0              2           6         12
Simple behind five templates         4              6           8         9
Flow behind five templates           5              7           11        12
===================================  =============  ==========  ========  =====

Without the bypass the last two cases would take 10 and 13 cycles, so the
bypass is needed to meet the limits. Each path has one cycle of margin. A
stage added to the common part of the pipeline (A, D1, D2, M1 or O) uses the
margin of both paths, and a stage added to S or E uses that of the flow.

3 Clocks, modes and resets
==========================

3.1 Clocks and modes
--------------------

The block has two clocks and two modes, with the values below. ``core_clk``
runs the whole datapath. ``fab_clk`` runs only the AHB-Lite slave and the
fabric end of its handshake. The two are asynchronous.

============  ==========  ===========  =====================  ======
Clock         ``func``    ``shift``    Setup uncertainty      Hold
============  ==========  ===========  =====================  ======
``core_clk``  1,176 ps    10,000 ps    35 ps, 300 ps shift    8 ps
``fab_clk``   2,000 ps    10,000 ps    60 ps, 300 ps shift    8 ps
============  ==========  ===========  =====================  ======

In ``func`` ``scan_en`` is 0. In ``shift`` ``scan_en`` is 1, both clocks run
at 100 MHz, the clock gates are open through their test enables, and the
macro enables and write enables are forced low in the wrappers, so that the
shifting registers cannot read or write the arrays. Setup is closed at SS
(0.63 V, 100 C) and hold at every corner. Cells and nets take a 5% derate
early and late. The macros have only a typical view and take 10%.

A path between the two clocks ends on a synchroniser or on data held by
the handshake. Such paths are bounded to 1,176 ps, one period of the faster
clock, and have no hold check. The reset ports carry the same bound.

3.2 Clock gating
----------------

Five root gates sit beside the clock root, one per region. Their enables
come from registers, as listed in the units and pipeline document, section
2. Each store macro has its own gate, each queue bank one for its write
clock and one for its read clock, and ``decode_input`` has one capture gate
for each buffer entry. Synthesis turns a register enable shared by four
or more flip-flops into a leaf gate. Synthesis maps every gate to
``ICGx1_ASAP7_75t_R`` behind ``clock_gate``, and the clock tree stage
resizes them (section 10.4). Every gate takes ``scan_en`` as its test
enable. Run r03 has
61 gates: the five root gates, 22 macro and capture gates and 34 leaf gates.

3.3 Resets
----------

``core_rst_n`` and ``fab_rst_n`` are active low and asserted asynchronously.
Each domain has its own synchroniser, and each reset is also brought into the
other domain, through two more plain flip-flops so that running logic never
sees an asynchronous edge. The synchronisers are listed below. All sit in
``control_port``.

====================  ============  ===============  ======  ================================================
Instance              Clock         Input            Stages  Output and its use
====================  ============  ===============  ======  ================================================
``u_core_reset``      ``core_clk``  ``core_rst_n``   2       ``rst``, the core reset of all units
``u_fab_reset``       ``fab_clk``   ``fab_rst_n``    2       Reset of the AHB-Lite slave
``u_core_reset_fab``  ``fab_clk``   ``core_rst_n``   2 + 2   ERROR on core-side accesses, fabric end held
``u_fab_reset_core``  ``core_clk``  ``fab_rst_n``    2 + 2   Core end of the handshake held
``u_req_sync``        ``core_clk``  Request toggle   2       Request from the fabric side
``u_ack_sync``        ``fab_clk``   Acknowledge      2       Acknowledge from the core side
====================  ============  ===============  ======  ================================================

The first two stages of each synchroniser are the only flip-flops with an
asynchronous reset, because no ASAP7 scan flip-flop has one. The other
registers have a synchronous reset or none. The asynchronously asserted
``rst`` also passes one AND gate with the registers behind ``dg_ready`` and
``rn_uop_valid``, and the fabric reset one with those behind ``hreadyout``
and ``hresp``, so these outputs are low from the moment their reset asserts,
with or without a clock. The handshake is held while either reset is
asserted, and each end clears its toggle one or two cycles after its own
reset, so that the change never reaches the other end before that end's copy
of the reset. The outcome of each reset at the ports is given in the
interface datasheet, section 7.

4 Next-address loop
===================

The sequencer's next-address loop is the tightest path of the block and is
fixed at one cycle. It starts at the store macros' outputs, decodes the
sequencing field of the four lines, finds the first jump or flow end in
program order through a precedence mask built from the registered way
offset, selects the next row of each way and the enable of one macro per
way, and ends on the macros' address and enable pins. The store wrapper
gives BIST and the control port priority over the sequencer and places the
sequencer's address last in its selection, to keep the loop short. The patch
table sits in S, outside the loop.

The budget at SS is derived below. The macro clock to output and setup take
the 10% derate of a typical-only view. A 5% derate on about 800 ps of data
path gives 40 ps, and 30 ps is left for skew between the clock pins of the
store macros, which sit behind eight separate gates.

============================================  ========
Item                                          ps
============================================  ========
Period                                        1,176
Setup uncertainty                             35
Macro clock to output, 218 ps derated         240
Macro setup, 50 ps derated                    55
OCV on the data path and skew between macros  70
Left for logic and wire                       776
============================================  ========

The wire runs from the macro outputs into the pin channels and back, since
the loop logic is split between the two store channels (section 8.3).
After detailed placement in run r03 the loop has +119.0 ps of slack at SS,
with parasitics estimated from placement.

5 Port budgets
==============

Port budgets count from the mean clock arrival at the port registers. Each
``core_clk`` input goes into a register at its edge with no logic ahead of it
other than a clock-gate enable. The AHB-Lite address phase is
decoded in the cycle in which it is taken, within the time that the fabric
clock leaves. Each output comes from a register, through the reset AND gate
for ``dg_ready``, ``rn_uop_valid``, ``hreadyout`` and ``hresp``. The time
left inside the block is the period less the outside budget and the setup
uncertainty, as derived below for ``func``.

.. list-table:: Port budgets in func
   :header-rows: 1
   :widths: 22 34 10 10 10

   * - Interface
     - Ports
     - Clock
     - Outside (ps)
     - Inside (ps)
   * - Decode groups, west
     - ``dg_valid``, ``dg_inst_valid``, ``dg_bytes``, ``dg_length``, ``dg_prefix`` in
     - core
     - 530
     - 611
   * - Decode ready, west
     - ``dg_ready`` out
     - core
     - 530
     - 611
   * - Micro-ops, east
     - ``rn_uop_valid``, ``rn_uop`` out
     - core
     - 590
     - 551
   * - Credits, east
     - ``rn_credit_return`` in
     - core
     - 590
     - 551
   * - Flush, north
     - ``bf_flush`` in
     - core
     - 650
     - 491
   * - Control port, north
     - AHB-Lite in and out
     - fabric
     - 800
     - 1,140
   * - Scan, south
     - ``scan_en``, chains 0 to 14
     - core
     - 530 in, 590 out
     - 611, 551
   * - Scan, south
     - chain 15
     - fabric
     - 530 in, 590 out
     - 1,410, 1,350

In ``shift`` each port has 3,000 ps outside, 30% of the 10 ns period, which
leaves 6,700 ps inside. Inputs are driven by a ``BUFx2_ASAP7_75t_R`` and
outputs loaded with 4 fF. The minimum outside delay is 0 on all ports,
so hold at the port registers is met inside the block. The flush has the
least time because the branch unit is across the core, and its pin feeds a
flush register in each of five units, the farthest in the decode region. The
port registers of ``core_clk`` are brought within the sign-off window (5% of
the period or 30 ps) of the mean arrival after the clock tree (section 10).

6 Power plan
============

6.1 Clock gates by region
-------------------------

The idle target counts the clock tree, so gating at the leaves alone cannot
meet it. The tree is therefore cut near its root by the five root gates
below. Their enables are computed one cycle ahead from registered state.

======================  ====================================  ======================================
Root gate               Region                                Opens for
======================  ====================================  ======================================
``u_gate_decode``       D1 and D2 data                        A group offered, in the buffer or in D1
``u_gate_sequencer``    Flow state, E and the expanders       A flow starting or reading
``u_gate_merge``        M1, M2 and the bank write clocks      Micro-ops in D2, E or M1, or BIST
``u_gate_read``         R, O and the bank read clocks         Micro-ops in M1, the banks or R, or BIST
``u_gate_control``      Store holding register, BIST data     A control-port access, BIST or reset
======================  ====================================  ======================================

The always-on part of the tree feeds the two input capture gates, the valid
bits, pointers, counters, the port capture registers of the flush and the
credits, and the registers that enable the root gates. In idle (no input,
queue drained, control port quiet) only this part and the ungated fabric
side of the control port run. Unit hierarchy is kept through synthesis, so
that power can be reported by unit.

6.2 Targets
-----------

The power targets are listed below. They are measured on the routed database
with activity from the testbench's idle, simple-only and full-load runs. Full
load is the microcode-heavy workload, in which the decoders and the
sequencer are busy in turn and the queue is written and read every cycle.

=================  ====================================================================
Workload           Target
=================  ====================================================================
Idle               Cell power, clock tree included, at most 15% of full load
Simple-only        Sequencer and expander cell power at most 10% of their full-load
                   figure, with no store macro enabled
Every workload     At most four of the eight store macros enabled in any cycle
=================  ====================================================================

In a simple-only stream no flow starts, so the sequencer root gate stays
closed and no store macro is enabled. Template micro-ops pass from the
complex decoder straight to the crossbar's expander-lane inputs and do not
open that gate either. A sequencer read enables exactly one macro of each
way, chosen by bit 8 of the way's row, a boot-load write enables one macro,
and BIST tests the store four macros at a time. An assertion in
``microcode_store`` checks the four-macro rule in all simulations.

7 IR drop budget
================

7.1 Limit and grid
------------------

Static IR drop is limited to 3% of the supply at 1.25 times full-load power.
The drop is linear in current, so the limit at full-load power is 3% / 1.25 =
2.4%, which is the figure that sign-off judges.

The macro views carry no realistic power, so each ``fakeram_256x64`` is
charged 1.5 mW and each ``fakeregfile_64x64`` 1.8 mW on top of its Liberty
power. Full load measures 54.4 mW at the typical corner on the routed
database of run r12, of which 43.5 mW is in the macros, or 2.1 W/mm2 over
the core, so the drop is set by the top metal. Every power and drop figure
that rests on the macro values is an estimate.

The grid has M1 and M2 rails along the rows and M5, M6 and M7 straps at a
5.4 um pitch. M8 and M9 carry only supply and are filled as far as the
spacing rules allow: straps 2 um wide on M8, each rail repeating every 6 um,
and 4 um wide on M9, each rail repeating every 10 um. A 16 um bump pad
therefore covers a strap of each rail wherever it lands. M5 straps at a
2.16 um pitch cross the M4 supply pins of every macro, and over the queue
macros M6 and M7 are dense as well, because a queue macro draws about 4.3 mW
on 234 um2.

7.2 Drop at the floorplan
-------------------------

The drop stage (``make drop``) analyses the grid database before placement
with the bumps aligned over the queue cluster, shifted 25 um in x and y,
and as the sign-off feeds them (section 7.3). It lays the unplaced cells
evenly along the rows. The early estimate takes full load at 75 mW, with
the macros inside that figure. Each store macro draws its 1.5 mW and its
Liberty clock power at half rate, because four of the eight are enabled in
a cycle, and each queue macro draws its 1.8 mW and both clocks every cycle.
The cells share the rest by area, which gives 61.2 mW to the macros and
13.8 mW to the cells. Every current is then scaled to the full-load power
that sign-off recorded for the routed database, 54.4 mW, and each drop is
judged against 2.4%. The estimate puts 82% of the power in the macros,
near the measured 80%. The macro power is estimated in a session with
Liberty, and the grid is analysed in a second session that reads the
database alone, as the sign-off check does (section 7.4).
The results on the frozen floorplan (run r13) are listed below.

=========  ==============  ==========  ==========  =========================
Bumps      Bumps per rail  VDD drop    VSS drop    Worst point
=========  ==============  ==========  ==========  =========================
Aligned    4               1.39%       1.38%       Queue banks 3 and 5
Shifted    6               1.00%       1.06%       Queue banks 1 and 4
Sign-off   6               1.00%       1.01%       Queue banks 4 and 1
Limit                      2.4%        2.4%
=========  ==============  ==========  ==========  =========================

7.3 Bumps
---------

Bumps lie on a 50 um grid and alternate VDD and VSS, so each rail has one
bump for every 5,000 um2. The grid is placed so that a VDD and VSS pair
stands side by side over the centre of the queue cluster, which puts three
rows of bumps over the 131 um die and six bumps on each rail. Each bump
feeds the M9 straps of its rail where they cross the rail's M8 straps under
its 16 um pad. The sign-off IR check takes these crossings as its ideal
sources (``make bumps``), 16 points on VDD and 32 on VSS, listed below in
block coordinates.

=====  ==================  ===================================================
Rail   Bump centre (um)    Feed points on M9 (um)
=====  ==================  ===================================================
VDD    (49.307, 65.456)    x 49.160, y 61.160, 67.160, 73.160
VDD    (99.307, 15.456)    x 99.160, y 13.160, 19.160
VDD    (99.307, 115.456)   x 99.160, y 109.160, 115.160, 121.160
VDD    (149.307, 65.456)   x 149.160, y 61.160, 67.160, 73.160
VDD    (199.307, 15.456)   x 199.160, y 13.160, 19.160
VDD    (199.307, 115.456)  x 199.160, y 109.160, 115.160, 121.160
VSS    (49.307, 15.456)    x 44.160 and 54.160, y 10.160, 16.160, 22.160
VSS    (49.307, 115.456)   x 44.160 and 54.160, y 112.160, 118.160
VSS    (99.307, 65.456)    x 94.160 and 104.160, y 58.160, 64.160, 70.160
VSS    (149.307, 15.456)   x 144.160 and 154.160, y 10.160, 16.160, 22.160
VSS    (149.307, 115.456)  x 144.160 and 154.160, y 112.160, 118.160
VSS    (199.307, 65.456)   x 194.160 and 204.160, y 58.160, 64.160, 70.160
=====  ==================  ===================================================

7.4 Drop of the routed database
-------------------------------

The sign-off ``ir`` check of the routed database at full load is the figure
that signs the drop off. Its 1.25 times figure comes from the same check
with the VDD supply set to 0.70 V / 1.25, at which every instance draws 1.25
times its full-load current, and the drop is taken against 0.70 V. Both are
listed below (estimates, runs r12 and r13).

=====  ====================  ====================  ==========================
Rail   Full load (2.4%)      1.25 times (3%)       Worst point
=====  ====================  ====================  ==========================
VDD    1.23%, 8.6 mV         1.54%, 10.8 mV        Clock buffer of the decode
                                                   root gate, (92.8, 86.7)
VSS    0.97%, 6.8 mV         1.21%, 8.5 mV         Queue bank 1, (162.6, 65.4)
=====  ====================  ====================  ==========================

On the signed database of run r16 the same checks read 1.21% (8.45 mV) on
VDD and 0.96% (6.75 mV) on VSS at full load, and 1.51% and 1.21% at 1.25
times, worst at queue banks 4 and 1 (integration notes, section 9).

Before run r13 the floorplan stage read 2.36% on VDD and 2.50% on VSS with
the shifted bumps (floorplan of runs r11 and r12), against the routed 1.23%
and 0.97%. The steps between the two are listed below.

=================================================  ==========  ==========
Step                                               VDD drop    VSS drop
=================================================  ==========  ==========
Earlier stage, 75 mW, shifted bumps                2.36%       2.50%
Solver in a session without Liberty                1.38%       1.46%
Scaled to the measured 54.4 mW                     1.00%       1.06%
Bumps as the sign-off feeds them                   1.00%       1.01%
Routed database, sign-off ``ir`` check             1.23%       0.97%
=================================================  ==========  ==========

Most of the difference came from the analysis itself. With Liberty read in
the same session, the solver drew current beyond the power that was set,
from the timer's own figures for each instance: with every set power at
zero the VDD drop still read 0.98%, and the drop fell far less than the
power. In a session without Liberty the drop is linear in the charged
power. The 75 mW estimate was 38% above the measured full load. The shifted
grid and the sign-off's grid have the bumps in the same places with the
rails swapped. The routed VSS drop stays at queue bank 1 and is lower than
the estimate, because the estimate charges each queue macro 4.8 mW against
the 4.3 mW measured. The routed VDD drop moves to a clock buffer, since the
buffers of the clock tree draw far more for their area than the evenly
spread cells of the estimate. Both rails stay below the 2.4% limit, and the
routed figure is the one that signs off.

8 Floorplan
===========

8.1 Outline
-----------

The outline is a 1.6:1 rectangle, long along the data flow from west to
east, at exactly 48% starting utilization. The floorplan stage takes the cell
area after the scan swap, counting each plain flip-flop at its SDFH twin, and
the macro area, which is 8 x 16.72 x 42.0 um2 plus 6 x 8.36 x 28.0 um2, or
7,022.4 um2. The frozen RTL (section 8.5) synthesizes to 41,859 cells and
11,805.1 um2 with the macros, and its cells come to 5,274.1 um2 after the
scan swap, so the core needs (5,274.1 + 7,022.4) / 0.48 = 25,618 um2. At
1.6:1 that is 202.46 um wide, rounded up to 3,750 sites of 0.054 um
(202.50 um), and 126.53 um high, rounded up to 469 rows of 0.27 um
(126.63 um). The utilization is then 12,296.5 / 25,643 = 47.95%. The die
adds 40 sites and 8 rows (2.16 um) on each side, which gives 206.82 x
130.95 um. Later netlists keep this outline, since the chip's floorplan and
the bumps are drawn to it. Release 1.1's netlist, without the 31 constant
registers, comes to 5,147.8 um2 after the scan swap, and starts at 47.46%. The figures of the frozen RTL and of run r03 are listed below.

=============================  ===================  ===================
Figure                         Frozen RTL           Run r03
=============================  ===================  ===================
Cells at synthesis             41,859               41,031
Cell area after scan swap      5,274.1 um2          5,222.1 um2
Macro area                     7,022.4 um2          7,022.4 um2
Core                           202.50 x 126.63 um   202.07 x 126.36 um
Die                            206.82 x 130.95 um   206.39 x 130.68 um
Utilization at the floorplan   48.0%                48.0%
=============================  ===================  ===================

8.2 Bands
---------

The core is divided into three bands from west to east. The store band is
sized from the macro geometry alone. It holds four columns of 16.72 um, two
pin channels of 14 um of rows between 0.5 um halos, and a halo at each outer
edge, so it is 4 x 16.72 + 2 x 15.0 + 2 x 0.5 = 97.88 um wide. The queue band
holds two columns of 8.36 um, a channel of 15.0 um between them and a strip
of 14 um of rows and a halo on each side, so it needs 2 x 8.36 + 15.0 +
2 x 14.5 = 60.72 um. The remaining 104.19 um are shared between the decode
and queue bands by the area each must hold (2,370 um2 of decode cells against
2,842 um2 of merge and queue cells and macros in run r03). That share would
give the queue band 56.8 um, less than it needs, so it takes 60.72 um and
decode takes the rest. The bands of run r03 are listed below.

=================  =====================  =========================================================
Band               Width, r03             Contents
=================  =====================  =========================================================
Decode             43.47 um, 21.5%        Input registers against the west pins in slot order,
                                          classification and steering, decoders in slot rows
Store and control  97.88 um, 48.4%        Eight store macros on the south edge, sequencer and patch
                                          table in the pin channels and north of the store, control
                                          port against its north pins, BIST, expanders on the east
                                          side
Merge and queue    60.72 um, 30.0%        Merge crossbar, six queue macros, output registers against
                                          the east pins
=================  =====================  =========================================================

The band edges are kept in the database, so that the floorplan check can
hold the macros to their bands. The check passes on the placed database of
run r03.

8.3 Macros
----------

All macro pins are on one edge on M4, so the macros stay in R0 (pins west)
or MY (pins east). A macro sits flush with a core edge or leaves at least
14 um of rows beside it, and each macro input has room for about five hold
buffers. The store macros stand in two rows of four on the south edge, the
low half of each way (rows 0 to 255, macros 0 to 3) on the edge and the high
half (rows 256 to 511, macros 4 to 7) above it, 84 um in all. Their columns
are listed below from west to east, with their west edges in die
coordinates from run r03.

======  =====  ========  ===========  ========================  ===========
Column  Way    Macros    Orientation  Pins face                 West edge
======  =====  ========  ===========  ========================  ===========
1       0      0, 4      MY           East, into channel 1      46.116 um
2       1      1, 5      R0           West, into channel 1      77.836 um
3       2      2, 6      MY           East, into channel 2      94.556 um
4       3      3, 7      R0           West, into channel 2      126.276 um
======  =====  ========  ===========  ========================  ===========

The pinless backs of ways 1 and 2 abut. Each channel holds half of the loop
logic for its two ways. The band is exactly as wide as the columns, channels
and halos, so the columns fill it.

The queue macros stand in two columns of three, centred vertically in the
east band with 14.5 um of rows between each column and the band's edge. The
west column holds banks 0 to 2 from north to south in MY, and the east column
banks 3 to 5 in R0, so both face the channel between them, which takes the
rest of the band (at least 15 um) and holds the write and read rotations.
The banks stack at 28.032 um, a whole number of M4 pitches, because the
placer puts their pins on track. In run r03 the band is at its minimum, so
the channel is 15.0 um, the columns start at 158.004 and 181.386 um and the
banks span 23.28 to 107.34 um in y.

8.4 Pins
--------

The pin edges and their order are listed below. Signals route on M2 to M7
and clocks on M4 to M7, and M8 and M9 carry only supply.

=======  ===============================  ==================================================  ========
Edge     Ports                            Order                                               Layers
=======  ===============================  ==================================================  ========
West     ``dg_``, 800 pins                ``dg_valid`` and ``dg_ready`` at the north end,     M4, M6
                                          then slot 0 to slot 5 from north to south
East     ``rn_``, 393 pins                Lane 0 to lane 5 from north to south, then          M4, M6
                                          ``rn_credit_return``
North    AHB-Lite, clocks, resets         At the centre                                       M5
North    ``bf_flush``                     Three quarters of the core width from the west      M5
South    ``scan_en``, scan chains         Chains 0 to 7 under the decode band, 8 to 15        M5
                                          under the merge and queue band
=======  ===============================  ==================================================  ========

Pins are kept 2 um from the core corners. On the west edge 800 pins over
122.4 um (run r03) alternate between M4 and M6, 400 on each, so each pin has
about 0.31 um of edge on its layer.

8.5 RTL freeze
--------------

The RTL is frozen at commit db4e792. Its synthesized area and the outline
that it gives at 48% utilization are listed in section 8.1. A later change to
``rtl/`` needs a reason from a report, a review finding or a failing test,
and is recorded in the runs with that reason. Coverage and mutants run in CI
from the freeze on.

One departure from the capture rule of section 5 stays in the frozen RTL.
The AHB-Lite slave decodes the address phase (``hsel``, ``htrans``,
``haddr``, ``hsize``) ahead of its transfer-state and response registers,
because the protocol requires a zero-wait OKAY for an IDLE transfer and a
wait state or ERROR from the edge that ends the address phase. The paths run
on ``fab_clk`` with 800 ps of input budget in a 2,000 ps period.

9 Scan
======

All flip-flops but the first two stages of each synchroniser are replaced by
their SDFH scan twins after the floorplan, with the scan input and scan enable
tied low until the chains are stitched. In run r03 the scan stage swaps 4,783
flip-flops and leaves the 12 asynchronous ones (two in each of the four reset
synchronisers and two in each of the two toggle synchronisers). Stitching
also leaves out the two extra stages of each reset brought into the other
domain, so 4,779 flip-flops are in chains.

There are 16 chains, stitched by location after global placement. Chains 0
to 14 hold the ``core_clk`` flip-flops in vertical strips of equal count
from west to east, and chain 15 the ``fab_clk`` ones. Each strip has an even
number of columns, so every chain starts and ends at the south edge. No chain
mixes clocks, and no chain passes through a synchroniser. ``scan_en`` drives
the scan enables and the test enables of the clock gates through its own
tree of a root buffer, a trunk buffer for each chain and a leaf buffer for
each 24 flip-flops along it, and it forces the macro enables low in the
wrappers. Synthesis ties the test enables of the leaf gates low, so
stitching moves them onto the tree. The chains of run r03 are listed below.

============  ============  ===============  ====================
Chains        Clock         Flip-flops each  Wire, r03 (um)
============  ============  ===============  ====================
0 to 14       ``core_clk``  313 or 314       488 to 1,393
15            ``fab_clk``   78               243
============  ============  ===============  ====================

A scan shift simulation (``make scan-shift``) shifts through every chain of
the stitched netlist and checks each chain's length and parity against the
stitching listing, with the macro enables watched.

10 Flow
=======

10.1 Stages
-----------

Synthesis runs in OpenROAD-flow-scripts with the unit hierarchy kept. The
stages after it are the project's own Tcl scripts on OpenROAD, each reading
the previous database from the build folder and writing its own, on eight
threads. The stages are listed below with their run times in run r03,
which ended at detailed placement. The times of the later stages are in
the run records (run r31 for release 1.1.3).

.. list-table:: Stages
   :header-rows: 1
   :widths: 16 42 16 14 12

   * - Stage
     - Work
     - Database
     - State
     - Time, r03
   * - Synthesis
     - Yosys through ORFS, units kept, leaf clock gates, LVT and RVT cells,
       SLVT only in ``u_input`` and ``u_steer``
     - netlist
     - Scripted
     -
   * - Floorplan
     - Outline and bands from the areas, macros, rows, taps and pins
     - ``2_floorplan``
     - Scripted
     - 18 s
   * - Scan swap
     - SDFH twins in place of plain flip-flops
     - ``3_scan``
     - Scripted
     - 16 s
   * - Power grid
     - Rails, straps and mesh, both supplies checked
     - ``4_pdn``
     - Scripted
     - 105 s
   * - Drop analysis
     - Static drop of the grid at full load, bumps aligned and shifted
       (section 7.2). Writes no database and runs outside CI
     - log ``4_drop``
     - Scripted
     - 201 s
   * - Global placement
     - Timing- and routability-driven, target density 0.60
     - ``5_gplace``
     - Scripted
     - 529 s
   * - Scan stitching
     - 16 chains by location, scan enable tree (section 9)
     - ``5_scan``
     - Scripted
     - 3 s
   * - Detailed placement
     - Port buffers, electrical repair, spare cells, legalization,
       mirroring, placed timing by class
     - ``6_place``
     - Scripted
     - 161 s
   * - Clock tree
     - Macros on the register tree, port registers padded to the mean
       arrival
     - ``7_cts``
     - Scripted
     -
   * - Global routing
     - Signals on M2 to M7, clocks on M4 to M7
     - ``8_groute``
     - Scripted
     -
   * - Routing
     - Detailed routing
     - ``9_route``
     - Scripted
     -
   * - ECO
     - Timing and electrical repair on the routed database
     - ``10_eco``
     - Scripted
     -
   * - Trim
     - Threshold swaps on the routed ECO's wires: port-register clocks,
       power, hold (section 10.4)
     - ``10_2_trim``
     - Scripted
     -
   * - Hold
     - Hold repair on the extracted wires and a new route (section 10.4)
     - ``hold/10_eco``
     - Scripted
     -
   * - Finishing
     - Hand-off views, GDS by KLayout (``make gds``)
     - ``final``
     - Scripted
     -

Ahead of its detailed placement, the placement stage adds 40 groups of
spare cells (480 cells, 1% of the planned size) over the units, ties their
inputs low, and sets them FIRM and dont_touch for the later stages, as the
integration notes give in their section 11.

The flow stops on an object that the constraints name and the netlist
lacks, on a finding of the timing setup check, on a supply pin off VDD or VSS
and on a broken grid. The input capture gates and the root gate of the output
stage are to sit at the same depth beside the clock root, so that the port
registers of both edges start close to the mean arrival before padding.
SLVT cells are held to 32% of the cells, and synthesis gives 12.0% in run
r03.

10.2 Timing after placement
---------------------------

The aim for the trial netlist after placement is a WNS at SS in ``func`` no
worse than -59 ps (5% of the period), which leaves the rest to repair after
the clock tree. Run r03 gives a WNS of -2.0 ps and a TNS of -19.5 ps, with
ideal clocks and parasitics estimated from placement. The worst slack of
each class of path is listed below. Hold is not judged before the clock
tree.

===============================  ============
Class                            Slack (ps)
===============================  ============
Any path                         -2.0
Next-address loop                +119.0
Into the merge                   -2.0
From input ports                 -2.0
To output ports                  +166.2
Root gate enables                +636.6
Fabric to core registers         +1,014.7
Core to fabric registers         +873.3
===============================  ============

10.3 Continuous integration
---------------------------

CI (``make test``) runs the steps below in order and fails if any fails. The
flow steps stop at global placement, to keep the run short.

.. list-table:: CI steps
   :header-rows: 1
   :widths: 14 56 14

   * - Step
     - What it runs
     - Trial (s)
   * - ``model``
     - Unit tests of the Python reference model
     - 1
   * - ``function``
     - Sign-off lock, design, bench, coverage and mutant checks on the RTL
     - 132
   * - ``bench_s3``
     - The testbench runs at ``SIMPLE_DECODERS`` = 3
     - 92
   * - ``synth``
     - Synthesis
     - 258
   * - ``place``
     - Floorplan, scan swap, power grid and global placement
     - 749
   * - ``early``
     - Early sign-off check on the globally placed database
     - 100
   * - ``floorplan``
     - Floorplan and scan check of the globally placed database
     - 7
   * - ``scan_shift``
     - Scan stitching and the scan shift simulation
     - not timed
   * - ``four_state``
     - Four-state reset simulation in Icarus
     - not timed

A trial on a clean clone, of the seven steps that CI held before the scan
shift and four-state steps were added (commit 9c996ff), passed 7 of 7 in
about 22 minutes. The two added steps have not been timed on a clean clone.

10.4 Clock tree
---------------

The tree is built from the placed database in one session and repaired in
a second. The region gates, the capture gates and the leaf gates that
synthesis infers are ICGx2 cells in the low threshold, and each macro gate
is an ICGx4 beside its macro's clock pin. The tree builder then buffers
each clock net with the cells below, and the project's script moves leaf
buffers onto their sinks, hangs each macro gate on a register leaf near
the mean arrival, moves delay chains below gates where the enable allows,
and pads early port registers.

.. list-table:: Tree cells
   :header-rows: 1
   :widths: 22 26 52

   * - Level
     - Cell
     - Rule
   * - Root
     - BUFx12f, LVT
     - One, at the middle of the register region
   * - Trunk and branches
     - BUFx12f, LVT
     - The builder's H-tree segments
   * - Leaves
     - BUFx4f, LVT
     - At most 12 register clock pins within 20 um, no dummy loads
   * - Balancing chains
     - BUFx2 or BUFx12f, LVT
     - BUFx2 where the next chain buffer stands within 6 um, BUFx12f on a
       longer wire, shortened until the chain's end keeps its arrival
   * - Port register pads
     - BUFx4f, LVT
     - Inserted ahead of early port registers, four rounds at most

In release 1.0 every level was a BUFx12f, the gates were ICGx1 in the
regular threshold, and the leaves carried dummy loads. On release 1.0's
placement the cells above took the mean insertion at SS from 444.5 to
376.7 ps, the hold buffers of the tree stage from 3,447 to 2,505, and the
tree's full-load power at TT from 3.08 to 2.14 mW on estimated wires (run
r20). The balancing chains stay: the tree builder balances the gated
branches against the deepest one, which runs through the region gate and
the leaf gate of the queue's read registers.

After setup repair the repair stage recovers power on paths with 60 ps
of setup margin at SS (smaller cells and higher thresholds), then repairs
the slews that the smaller cells leave, and then repairs hold. The global
route stage repairs setup to a margin of 50 ps at SS on signal wires 1.25
times the platform's resistance and capacitance, because run r21 lost 41
ps and run r23 58 ps of setup between the global route's estimates and the
extracted wires, mostly at x1 drivers whose routed nets came out 1.3 to
1.75 times their estimated capacitance. In run r25 the global route read
+71.9 ps at SS and the routed database +86.7 ps.

Chain buffers were swapped to BUFx2 within 3 um of their load in run r21,
which left seven BUFx12f in the chain above the patch table's gates (links
of 3.0 to 5.8 um). Those seven drew most of the sequencer's simple-only
power, 0.048 of 0.071 mW, because the chain runs on the ungated clock. At
6 um the tree stage swaps 52 chain buffers instead of 26. Counted over the
cells under the sequencer, as ``make power`` counts them, its simple-only
power at global route falls from 0.073 of 0.588 mW (12.4%, run r21) to
0.038 of 0.554 mW (6.8%, run r22), on estimated wires.

The tree stage balances the port registers as the sign-off counts them,
every input but the clocks and ``scan_en`` and every output, into a window
of 30 ps about the mean. Run r23 traced the data ports only and left four
scan chain ends 63.3 ps after the mean. On the routed database a skew
stage swaps to SLVT the clock cells above port registers clocked more
than 25 ps after the mean at SS, where every register below a cell is more
than 15 ps after it. The swap keeps each cell's footprint and pins, so the
routed wires stand. In run r25 it swapped 25 cells above 20 port
registers, after which the latest port register sat 23.7 ps after the
mean, and the sign-off's port register skew read 23.8 ps at SS.

The routed ECO then repairs setup to 30 ps and hold to 25 ps on the
extracted wires, splits clock leaves whose register pins exceed 50 ps of
slew at TT, and routes every signal net again from its guides. A slow
leaf's sinks are grouped, and each group but the one nearest the leaf
buffer gets a copy of that buffer, driven from the buffer's input, so
that its registers stay at the tree's level (run r28 put a buffer below
the leaf instead, which left 12 port registers 37.7 to 54.7 ps after the
mean). The ECO times the nets that it changes on the previous route's
extraction, which keeps their old parasitics, so its hold repair can
read a changed path tens of ps too well (run r29's first ECO: 44.7 ps in
the ECO, +2.1 ps after its route, on a register output relieved of all
loads but one).

Two stages follow the ECO's route, on its extraction. The trim stage
changes only threshold flavours, which keeps every footprint, pin and
wire: port registers more than 25 ps from the mean at SS get their clock
cells swapped (to SLVT if late, one flavour slower if early, as far up
the tree as every register below is out on the same side by 15 ps, then,
for a register still outside, as far up as every register below lies on
its side of the mean and a cell clocks at most 64 registers, a round that
is undone if it leaves the farthest port register farther out);
every other cell with setup slack to spare goes one flavour slower, in
passes from 400 ps of slack down to 80 ps, and each pass is undone on any
path that it takes under 50 ps of setup at SS or under the hold it had,
and on any driver that it takes over a slew, capacitance or fanout
limit. An LVT cell takes 3 to 5% less internal energy in RVT and an SLVT
one 10 to 15% less in LVT (the kit's TT Liberty), and leaks a tenth; on
run r30 the stage swapped 16,720 cells, and full-load cell power at
sign-off was 9.914 mW against 10.233 mW in run r28, which had no such
stage. The hold stage then repairs
hold to 15 ps on the trimmed database with the same extraction, and the
ECO's route script routes it again.

10.5 Spare cells and hand-off timing models
-------------------------------------------

Spare cells serve metal-only fixes after tape-out. The placement stage adds
40 groups of 12 cells, each with three inverters, two buffers, a NAND2, a
NOR2, an AOI21, an OAI21, an AO22 for a multiplexer, a flip-flop and the
group's tie cell, over the units in proportion to their cells (integration
notes, section 11). Their inputs and the flip-flop's clock are tied low,
their outputs are open, and they are fixed and kept out of the scan chains.

The hand-off views give each corner a late and an early timing model, each
corner in OpenROAD sessions of its own. write_timing_model writes the
template with the block's 5% derates, and its clock-to-output tables are
then measured again on the flat netlist with the corner's SPEF, from the
latest path for the late model and from the earliest for the early one, at
every load of the table and between them. ``make views-check`` compares both
models with flat timing and fails where a check or an arc is more than 2 ps
on the unsafe side.

11 Sizing parameter
===================

``SIMPLE_DECODERS`` sets the number of simple decoders, and with it the size
of the decode band and of the crossbar. Three to five are allowed, and five
are kept, because five gives the cell count nearest the estimate (41,031
against about 48,000 in run r03). Each decoder fewer removes its 421 cells
and a source of the crossbar and takes the count further below. The
parameter sets the number of ``simple_decoder`` copies, the limit of simple
instructions in a pass, and the merge sources (``SIMPLE_DECODERS`` + 5). The
decoders take one pass a cycle, so a group of up to ``SIMPLE_DECODERS``
simple instructions is decoded in one cycle and a group of six in two when
the parameter is below six. The latency worst cases of section 2.3 do not
depend on it, because the groups that set them hold only one simple
instruction. The testbench passes at 5 in sign-off and at 3 in CI.
