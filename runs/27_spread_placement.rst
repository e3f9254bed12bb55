Run 27: placement spread to the cells' real utilization
=======================================================

Run 27 rebuilds the partition from synthesis with three changes: the placer's target density
falls from 0.60 to 0.45, the grade's derates are written once for both levels
(``constraints/grade_derates.tcl``), and the port budgets carry their modes. The clock tree
stage is that of run 26. It ran with ``make global-route-simd SIMD_ROUTE_FROM=10_global_route``
on 8 threads (43 minutes from synthesis to global route), then one detailed pass::

    ROUTE_FROM=10_global_route ROUTE_PASSES=1 openroad -exit -threads 12 scripts/flow/route.tcl

Placement
---------

At 0.60 the cells stood in the north two thirds of both channels (run 22). At 0.45 they cover
both channels from the north edge to the south edge (``27_placed.png``). Placement ends at
-4.9 ps of setup (ideal clock, scan held) and 53.6% utilization.

.. image:: 27_placed.png
   :width: 450

Cells by class
--------------

``scripts/check/cell_classes.tcl`` counts the cells of each stage by the name that each flow
step gives them.

=============== ======== ======== ========
class           6_scan   7_place  9_cts
=============== ======== ======== ========
taps               8,955    8,793    8,793
port buffers           0    4,011    4,011
slew repair            0   53,401   54,565
setup repair           0        0        3
hold repair            0        0   10,164
clock                 36       36    1,180
inverters         17,957   17,957   17,957
logic             51,103   44,566   44,565
clock gate clones      0        0    1,270
total             78,051  128,764  142,508
=============== ======== ======== ========

The clock gate clones and their nets are counted apart, since their names are the script's own.

Two classes make most of the growth. The slew repair at placement adds 53,401 buffers: tracing
each to its root driver, 9,716 hang on synthesized inverters (most after a scan flop's only
output, QN), 6,899 on the timing-driven placer's own repair buffers, 5,277 on the operand
select chains, and about 6,000 on bank and return registers that fan out across a channel. The
hold repair after the tree adds 9,842 HB4 delay cells and 322 buffers, against 12,674 endpoints
that miss hold, most of them scan inputs on links between gated clock groups. Both are faults
of other stages (slew on wide fan-out, scan chains stitched across clock groups), not of the
logic, and neither is fixed in this run.

Global route
------------

========================= ======== ======== ========
                          run 22   run 26   run 27
========================= ======== ======== ========
overflow                    1,915    1,357    1,544
first detailed pass         70,580   67,148   66,694
========================= ======== ======== ========

Spreading the cells did not lower the overflow. The congestion map (``27_congestion.png``)
shows why: 611 of the 828 congested gcells lie in one horizontal band, 65 to 90 um from the
south edge, across both channels, and 709 of their 758 overflow are vertical. The nets there
are repeater nets, the operand and store select chains and the SRAMs' read data. The band sits
at the lower edge of the third macro row. What narrows the vertical tracks there (power straps,
pin access of the macros' south corners, or the blocked gap beside the middle columns) was not
found in this run.

.. image:: 27_congestion.png
   :width: 450

The global route stage times setup with the scan controls free, so its -1,446.7 ps and 2,586
slew misses include the shift paths at the functional period and are not comparable with run
26's figure, which came from a probe with the controls held.

Detailed route
--------------

One pass took 19 minutes on 12 threads and peaked at 48.9 GB resident (``/usr/bin/time``), and
left 66,694 violations with no antenna violation. The router's memory at 12 threads leaves no
room for a second run beside it. No further pass, repair or sign-off ran on this database.

Not run
-------

No routed timing, no sign-off check, no GDS. The detailed route was not taken to the router's
own end.
