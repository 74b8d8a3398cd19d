.. ============================================================================
.. r07_detailed_route.rst -- first detailed route of the r06 database
.. ============================================================================

=============================================
r07 First detailed route of the r06 database
=============================================

The detailed router ran on the r06 global route database with eight
threads, on M2 to M7. Its first attempt stopped at once, because the
router no longer takes its layer range as options::

    [ERROR DRT-0509] -bottom_routing_layer is deprecated. Use set_routing_layers command instead.

The range now comes from the stage's ``set_routing_layers`` alone. The
second attempt ran pin access for 679 unique cell patterns, track
assignment in 36 s, and then the first routing pass, whose progress lines
are these::

    Completing 10% with 0 violations.
    elapsed time = 00:03:04, memory = 8892.40 (MB).
    Completing 30% with 7381 violations.
    elapsed time = 00:09:21, memory = 15998.05 (MB).
    Completing 60% with 13728 violations.
    elapsed time = 00:24:37, memory = 18189.72 (MB).
    Completing 80% with 19470 violations.
    elapsed time = 00:37:52, memory = 20911.34 (MB).
    Completing 100% with 24266 violations.
    elapsed time = 00:54:01, memory = 20960.46 (MB).
    [INFO DRT-0199]   Number of violations = 29371.

The markers after the first pass, by layer, are these::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0    365      0    307      0    123      0     16      0
    EOL                  0   1649      0    422      0    208      0     29      0     11      0      1
    Metal Spacing      125    641      0   1567      0    891      0    425      0     43      0      6
    Short                0   2297     92    784     23    531     53    278     22    240      2     14
    eolKeepOut           0   8376      0   1355      0   1133      0    174      0     50      0      3

The first pass alone took 54 minutes at 50,743 cells, 9,271 of them hold
buffers, and slowed as it went. Half of its markers are on M2, most of
them end-of-line keep-outs, and its wire length is 502,036 um against
590,859 um at global route. The later passes, which repair the
markers, had not ended when this record was written, so no routed
database, ECO, fill, GDS or sign-off run of the layout exists from this
run yet.

==================================  ==============================
Figure                              r07
==================================  ==============================
Cells                               50,743
Global route overflow               0
First pass, time                    54 minutes
First pass, markers                 29,371
Routed database                     not reached
==================================  ==============================

Where the markers lie was not read. The hold buffers of r05 and r06, and
the 14 um pin channels beside the macros, are the first places to look.
