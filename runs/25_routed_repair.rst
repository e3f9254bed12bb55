Run 25: the repaired global route of run 24 routed in detail
=============================================================

Run 25 routes in detail the database that the repair on the global route wrote in run 24
(``10_1_global_repair.odb``: 9,557 new or resized cells on the global route of run 22, setup
-172.2 ps and hold +9.6 ps on its estimates), with two detailed passes on 14 threads, so that
the stage could end within the session::

    make route-simd SIMD_ROUTE_PASSES=2

What the router said
--------------------

::

    [INFO DRT-0199]   Number of violations = 97906.
    [INFO DRT-0267] cpu time = 09:53:09, elapsed time = 00:47:44, memory = 45118.31 (MB), peak = 47756.37 (MB)

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
    EOL                  0   4182      0   2719      0   1028      0    267      0      7
    Metal Spacing      757   2398      0   7449      0   1691      0    305      0    152
    Short                0  10000    825   8276    154   2596    207   2924     82    519
    eolKeepOut           0  18914      0   8712      0   6069      0   1524      0     54

The first pass leaves 97,906 violations, against 70,580 after the first pass of run 22 on the
same global route without the repair. The repair added 8,082 buffers before routing (3,621 for
slew, 4,450 for hold and 11 for setup). Where the new markers lie, and how much of them the
buffers explain, has not been examined.

Not finished
------------

The second pass had reached 40% of its regions with 81,210 violations left when it was stopped,
so that the session's last checks could run before it ended. The run has no final marker count,
no routed database and no sign-off run. Its figures before routing are in the record of runs 23
and 24.
