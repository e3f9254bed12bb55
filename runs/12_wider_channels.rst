Run 12: wider channels and a lower north band
=============================================

Run 12 follows the diagnosis of run 11: the outer strips take 8% of the free width each and the
channels 42%, the north band is 21.6 um high, the global route reserves fewer tracks on M4 to
M6 than on M2 and M3, and the clock tree is built with clusters of 12 sinks within 20 um. The
die became 321.408 x 226.8 um.

What the tools said
-------------------

::

    die 321.408 x 226.800 um, core 317.088 x 222.480 um, utilization 56.0%
    [INFO GPL-0042] Number of overflowed tiles: 98945 (44.27%)
    Design area 41178 um^2 58% utilization.
    [INFO RSZ-0032] Inserted 19546 hold buffers.
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    worst slack max -82.91
    worst slack min -98.05
    Design area 43269 um^2 61% utilization.

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1172855        724955           61.81%             5 /  1 / 25664
    M3             1654036       1402281           84.78%             1 /  9 / 102611
    M4             1282948        898136           70.01%             7 /  1 / 30417
    M5             1691958       1011884           59.81%             0 /  6 / 27976
    M6             1347114        996660           73.98%             8 /  2 / 13901
    Total          7148911       5033916           70.42%            21 / 19 / 200569

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run 11
     - run 12
   * - global route overflow before the clock tree
     - 207,146
     - 179,063
   * - global route overflow after the clock tree and hold repair
     - 239,072
     - 200,569
   * - hold buffers
     - 12,334
     - 19,546
   * - setup and hold WNS after the tree (ps)
     - -29.9, -116
     - -82.9, -98.1

Diagnosis
---------

Wider channels took about 15% off the overflow, but the partition stays far from routable:
the horizontal overflow over the outer macro columns is the same, because those wires can only
cross on M6 over the macros or in the bands. Smaller clock clusters did not cure the hold
misses on scan links between clock gates, and the hold buffers grew.

The overflow passes of the global router took over five minutes each, and repair_design on the
global route did not finish its first pass in 20 minutes, so both were dropped from the routing
stage. Run 12 is detail-routed as it stands, for a bounded number of passes, to take the design
through to GDS and sign-off for the first time.

Detailed routing
----------------

The detailed router was started on the global route with its overflow, for one pass. Pin
access took 15 minutes, and the first pass reached 60% of its work in 55 minutes with 141,932
violations, holding 42.6 GB of memory on eight threads. It was stopped there, since it could not
have ended with time left for the finishing stage and a sign-off run, so run 12 has no routed
database and no GDS.

::

    [INFO DRT-0195] Start 0th optimization iteration.
        Completing 30% with 79716 violations.
        Completing 50% with 138446 violations.
        Completing 60% with 141932 violations.
        elapsed time = 00:54:46, memory = 42571.73 (MB).

Fix
---

Run 13 tried a 10.8 um routing channel between the macro rows, so that wires can cross the
outer columns on every layer, and stitching each clock gate's flops together. It was stopped
before its global route (record 13).
