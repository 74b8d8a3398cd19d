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
the ASAP7 PDK at 850 MHz. It holds some 48,000 standard cells (a plan
estimate) and 14 SRAM macros on one always-on supply. What is seen at the
ports and in the registers is specified in the interface datasheet, and the
signals between the units in the units and pipeline document.

No implementation run has been recorded yet. Figures below are either derived
from the clock, the macro views and the floorplan rules, or marked as plan
estimates. Parts of the flow that are not yet written are marked as planned.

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

The units are listed below with the planned cell counts at
``SIMPLE_DECODERS`` = 5. The counts are plan estimates that the first
synthesis replaces. They sum to 47,600, against a planned size of about
48,000 cells.

.. list-table:: Units
   :header-rows: 1
   :widths: 22 14 40 12

   * - Module
     - Stages
     - Contents
     - Cells (estimate)
   * - ``decode_input``
     - A
     - Two-entry group buffer, input capture gates, ``dg_ready``
     - 2,500
   * - ``decode_steer``
     - D1
     - Six ``inst_classify`` copies, pass plan, steering, D2 valid bits
     - 3,000
   * - ``simple_decoder``
     - D2
     - One micro-op per instruction, 5 copies
     - 14,000
   * - ``complex_decoder``
     - D2
     - Templates of up to four micro-ops, entry points, parent bundle
     - 4,500
   * - ``patch_match``
     - S
     - 16 entries, lowest-numbered match wins
     - 1,200
   * - ``microcode_sequencer``
     - S, E
     - Flow state and next-address loop
     - 1,800
   * - ``microcode_store``
     - S
     - Eight ``store_ram``, port arbitration, four-macro assertion
     - 1,000
   * - ``uop_expander``
     - E
     - Field substitution, 4 copies
     - 3,600
   * - ``uop_merge``
     - M1
     - Crossbar of ``SIMPLE_DECODERS`` + 5 sources into 6 slots
     - 7,000
   * - ``uop_queue``
     - M2, R, O
     - Six ``queue_ram``, pointers, bypass, credits
     - 5,500
   * - ``control_port``
     -
     - AHB-Lite slave, registers, handshake, reset synchronisers
     - 2,000
   * - ``memory_bist``
     -
     - March C- over the 14 macros
     - 1,500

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
or more flip-flops into a leaf gate. All gates are ``ICGx1_ASAP7_75t_R``
behind ``clock_gate`` and take ``scan_en`` as their test enable.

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

5 Port budgets
==============

Port budgets count from the mean clock arrival at the port registers. Each
``core_clk`` input goes into a register at its edge with no logic ahead of it
other than a clock-gate enable or a reset term. The AHB-Lite address phase is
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

Static IR drop is limited to 3% of the supply at 1.25 times full-load power.
The drop is linear in current, so the limit at full-load power is 3% / 1.25 =
2.4%, which is the figure that sign-off judges.

The macro views carry no realistic power, so the analysis takes each
``fakeram_256x64`` at 1.5 mW and each ``fakeregfile_64x64`` at 1.8 mW, 12.0 mW
for the store and 10.8 mW for the queue. These are estimates, and so are the
drop figures that rest on them. Full load is estimated at 55 to 75 mW, or 2
to 2.7 W/mm2 over the core (plan estimate), so the drop is set by the top
metal.

Bumps lie on a 50 um grid over the block and alternate VDD and VSS, so each
rail has one bump per 5,000 um2, about six over the core of section 8.1.
Each bump is taken as a 16 um pad feeding the M9 straps under it. The grid
has M1 and M2 rails, M5 and M6 straps at a 5.4 um pitch, denser M5 straps
over the macros' M4 supply pins, M7 straps at 10.8 um, and M8 and M9 straps
1.6 um wide that alternate VDD and VSS every 4 um. A 16 um pad therefore
covers two straps of each rail wherever it lands. The bump grid is aligned so
that a VDD and VSS pair stands over the centre of the queue cluster.

A drop analysis of the grid comes before placement, with the cells spread
evenly over the rows and sharing the full-load estimate by area, and each
macro at its Liberty power with its clocks toggling every cycle plus the
figures above. It is repeated with the bumps shifted 25 um in x and y. The
analysis is scripted and has not been run.

8 Floorplan
===========

8.1 Outline
-----------

The outline is a 1.6:1 rectangle, long along the data flow from west to
east, at 48% starting utilization. The macros take 8 x 16.72 x 42.0 um2 plus
6 x 8.36 x 28.0 um2, which is 5,618 + 1,404 = 7,022 um2. The cells after the
scan swap are estimated at 6,400 um2 (plan estimate), so the core needs
(6,400 + 7,022) / 0.48 = 27,960 um2, or 211.5 x 132.2 um.

The centre band must also hold four store columns and two pin channels.
Each channel is 14 um of rows plus a 0.5 um keep-out on each side, so the
store needs 4 x 16.72 + 2 x 15.0 = 96.9 um, which at 45% of the width asks
for a 215.3 um core. The east band needs 2 x 8.36 + 15.0 + 2 x 14.5 =
60.7 um, which at 30% asks for 202.4 um. The core width is the largest of the
three, rounded to the 0.054 um site, and the height follows from the aspect
ratio, rounded to the 0.27 um row. With the estimated cell area the store
band sets the width at 215.3 um, the core is 215.3 x 134.7 um, and
utilization falls to 46% unless the cells after scan exceed about
6,900 um2. The die adds 40 sites and 8 rows (2.16 um) on each side.

The cell area, the three widths, the outline and the utilization wait for the
first synthesis. The first floorplan run on that netlist prints them, and
the run table records them.

8.2 Regions
-----------

The core is divided into three bands from west to east, as listed below,
with widths given at the 211.5 um estimate.

=================  ===========  =============================================================
Band               Width        Contents
=================  ===========  =============================================================
Decode             25%, 53 um   Input registers against the west pins in slot order,
                                classification and steering, decoders in slot rows
Store and control  45%, 95 um   Eight store macros on the south edge, sequencer and patch
                                table in the pin channels and north of the store, control
                                port against its north pins, BIST, expanders on the east side
Merge and queue    30%, 64 um   Merge crossbar, six queue macros, output registers against
                                the east pins
=================  ===========  =============================================================

8.3 Macros
----------

All macro pins are on one edge on M4, so the macros stay in R0 (pins west)
or MY (pins east). A macro sits flush with a core edge or leaves at least
14 um of rows beside it, and each macro input has room for about five hold
buffers. The store macros stand in two rows of four on the south edge, the
low half of each way (rows 0 to 255, macros 0 to 3) on the edge and the high
half (rows 256 to 511, macros 4 to 7) above it, 84 um in all. Their columns
are listed below from west to east.

======  =====  ========  ===========  ==============================
Column  Way    Macros    Orientation  Pins face
======  =====  ========  ===========  ==============================
1       0      0, 4      MY           East, into channel 1
2       1      1, 5      R0           West, into channel 1
3       2      2, 6      MY           East, into channel 2
4       3      3, 7      R0           West, into channel 2
======  =====  ========  ===========  ==============================

The pinless backs of ways 1 and 2 abut. Each channel holds half of the loop
logic for its two ways, and the columns are centred in the band.

The queue macros stand in two columns of three, centred vertically in the
east band with 14.5 um of rows between each column and the band's edge. The
west column holds banks 0 to 2 from north to south in MY, and the east column
banks 3 to 5 in R0, so both face the channel between them, which takes the
rest of the band (at least 15 um) and holds the write and read rotations.
The banks stack at 28.032 um, a whole number of M4 pitches, because the
placer puts their pins on track.

8.4 Pins
--------

The pin edges and their order are listed below. Signals route on M1 to M7,
and M8 and M9 carry only supply.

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

On the west edge 800 pins over about 132 um alternate between M4 and M6,
400 on each, so each pin has about 0.33 um of edge on its layer.

9 Scan
======

All flip-flops but the first two stages of each synchroniser are replaced by
their SDFH scan twins after the floorplan, with the scan input and scan enable
tied low until the chains are stitched. That leaves 12 flip-flops out of the
chains (two in each of the four reset synchronisers and two in each of the
two toggle synchronisers). The chains are stitched by location after global
placement (planned).

There are 16 chains. Chains 0 to 14 hold the ``core_clk`` flip-flops and
chain 15 the ``fab_clk`` ones. No chain mixes clocks, and no chain ends on
the first stage of a synchroniser. ``scan_en`` drives the scan enables and
the test enables of the clock gates, and it forces the macro enables low in
the wrappers. A scan shift simulation through all chains checks the
stitched netlist (planned). Chain lengths follow from the flip-flop count of
the first synthesis.

10 Flow
=======

Synthesis runs in OpenROAD-flow-scripts with the unit hierarchy kept. The
stages after it are the project's own Tcl scripts on OpenROAD, each reading
the previous database. The stages are listed below. None has a recorded run
yet.

=====================  ===========================================================  =================  ===========
Stage                  Work                                                         Database           State
=====================  ===========================================================  =================  ===========
Synthesis              Yosys through ORFS, units kept, leaf clock gates, LVT and    netlist            Scripted
                       RVT cells, SLVT only in the units that need it
Floorplan              Outline from the areas, macros, rows, taps and pins          ``2_floorplan``    Scripted
Scan                   Scan twins in place of plain flip-flops                      ``3_scan``         Scripted
Power grid             Rails, straps and mesh, drop analysis before placement       ``4_pdn``          Scripted
Placement              Global placement, repair, detailed placement                 ``5_gplace``,      Scripted
                                                                                    ``6_place``
Scan chains            Chains stitched by location after global placement                              Planned
Clock tree             Macros on the register tree, port registers padded to the                       Planned
                       mean arrival
Routing                Signals on M1 to M7                                                             Planned
ECO                    Timing and electrical repair                                                    Planned
Hand-off               GDS, LEF abstract, Liberty model, netlist, SPEF, SDC         ``final``          Planned
=====================  ===========================================================  =================  ===========

The input capture gates and the root gate of the output stage are to sit at
the same depth beside the clock root, so that the port registers of both
edges start close to the mean arrival before padding. SLVT cells are held to
32% of the cells. CI is planned to run the flow through global placement.

11 Sizing parameter
===================

``SIMPLE_DECODERS`` sets the number of simple decoders, and with it the size
of the decode band and of the crossbar. Five are planned and three to five
are allowed, the choice being made once the first synthesis gives the area.
The parameter sets the number of ``simple_decoder`` copies, the limit of
simple instructions in a pass, and the merge sources (``SIMPLE_DECODERS`` +
5). A group of simple instructions only is decoded at ``SIMPLE_DECODERS`` or
more micro-ops per cycle. The latency worst cases of section 2.3 do not
depend on it, because the groups that set them hold only one simple
instruction. The testbench is planned to run at 5 and at 3.
