.. ============================================================================
.. r06_global_route.rst -- global route of the r05 tree
.. ============================================================================

=================================
r06 Global route of the r05 tree
=================================

The global route stage first brings the port registers back into their
window, since hold repair in r05 moved the tree's loads. Of the 16 late
always-on registers, most moved to an earlier leaf of their own domain
within 30 um, and two buffers of the balance chain over the ungated
registers were taken out::

    Corner      Mean ps   Before min   Before max    After min    After max  Outside
    slow          401.4        -14.6         41.9        -13.6         27.7        0
    fast          231.3        -10.5         39.8         -9.5         30.9       34

    1997 port registers, 77 moved to earlier leaves, 2 chain buffers taken out, 3 pad buffers, window 30.0 ps

At FF, 34 registers stand up to 0.9 ps past the 30 ps edge. The route with
a quarter of each layer held back had no overflow, at 27% of the resources::

    M2              525878        180739           34.37%             0 /  0 /  0
    M3              684972        260780           38.07%             0 /  0 /  0
    Total          3139111        858088           27.34%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 590859 um

On routed estimates setup fell to -322.6 ps, mostly from 109 nets whose
slew the placement estimate had not shown. Slew repair, setup repair with
``scan_en`` held low, and hold repair then ran on the incremental route.

=================================  ===================  ===================
Figure                             Routed estimate      After repair
=================================  ===================  ===================
Setup at SS (ps)                   -322.6               -10.3
Setup TNS at SS (ps)               -15,082              -17.9
Hold at FF (ps)                    -91.8                -9.3
Hold TNS at FF (ps)                -5,397               -21.4
Slew, capacitance, fanout misses   109 slew             13
Overflow                           0                    0
=================================  ===================  ===================

Repair added 177 slew buffers and 963 hold buffers, and the design area
(cells, taps and macros) is 13,220 um2, 52% of the core. Ten of the 13
remaining slew misses are clock pins of ``u_complex/tmpl_uop_q`` at 322 to
327 ps against 320 ps, on a leaf whose buffer stands 40 um from its
registers. The stage took 25 minutes, of which the route itself took four.
