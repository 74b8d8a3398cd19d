.. ============================================================================
.. r03_decode_restructure.rst -- D1 restructure and the 48% floorplan
.. ============================================================================

=============================================
r03 Decode restructure and the 48% floorplan
=============================================

In r02 the placed design missed setup by 131.7 ps at SS (TNS -10,771 ps).
Every failing path ran from the input buffer's head register through the
classification of six instructions into the pass-plan registers of D1, about
30 logic levels, with the fan-out of each instruction's prefix count into its
opcode-byte shifter costing about 270 ps before the first gate.

The decode cluster was restructured (commits ca058c7 and af18c37). The A to
D1 cycle now decides, for every range of instructions, whether it fits in one
pass from threshold counts instead of a serial walk, and registers that
table. Displacement and immediate bytes stay raw in D1, and the decoders cut
and sign-extend them. The cell count fell from 47,243 to 41,031, mostly in
``u_steer`` (17,815 to 11,373). Synthesis slack rose from +14.5 ps to
+214.5 ps, and SLVT fell from 15.6% to 12.0% of cells.

The floorplan was also resized. r02 fixed the store band at 45% of the
width, which forced the core to 215.3 um and 44.5% utilization. The bands
are now sized from the macro geometry (store band from four columns, two
14 um pin channels and halos), and the core from 48% utilization at 1.6:1.

The results of the two placements are compared below.

===========================  ===============  ===============
Figure                       r02              r03
===========================  ===============  ===============
Cells after synthesis        47,243           41,031
Core (um)                    215.3 x 134.7    202.1 x 126.4
Utilization after placement  46%              48%
WNS at SS (ps)               -131.7           -2.0
TNS at SS (ps)               -10,771          -19.5
Next-address loop (ps)       +168.0           +119.0
Merge (ps)                   +225.5           -2.0
Input ports (ps)             +132.7           -2.0
Output ports (ps)            +185.5           +166.2
===========================  ===============  ===============

The remaining misses of about 2 ps sit in the merge and on input-port paths,
and are left to timing repair after the clock tree. Hold was not judged at
this stage.
