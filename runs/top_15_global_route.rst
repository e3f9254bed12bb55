top_15_global_route: why the top's global route did not end
=============================================================

Global routing of the top had been started three times on the clock tree database of top run 14
and stopped each time, the last time in its ninth congestion iteration. Short sessions were run
on that database and on the first global placement of the 1.2:1 outline, with the layers and
derating of ``scripts/top/route.tcl`` and no timing, and the congestion reports were binned by
location. The sessions read the database, ran ``global_route`` with the congestion iterations
given below and wrote the guides.

What the tools said
-------------------

The ``Total`` line of each session's congestion report, the router's time and the session's
peak memory:

::

    old outline, first pass only
    Total          6225496       2062165           33.12%            25 / 105 / 434772
    grt 61 s, maximum resident set size 2644380 kB
    old outline, ten congestion iterations
    Total          6225496       2362474           37.95%            39 / 52 / 515771
    grt 1392 s, maximum resident set size 2684784 kB
    1.2:1 outline before repair, first pass only
    Total         10016429       2224045           22.20%            12 / 96 / 76626
    grt 40 s, maximum resident set size 2090368 kB
    the same, M3 derated by 0.10, M5 and M7 by 0.05
    Total         10585507       2221035           20.98%            11 / 83 / 53668
    the same, partition abstract with M4 and M5 opened 0.6 um along its edges
    Total         10585790       2221575           20.99%            11 / 89 / 53149

Figures
-------

.. list-table::
   :header-rows: 1

   * - run
     - overflow, first pass
     - after 2 iterations
     - after 4 iterations
   * - old outline (east strip 24 um), stock derating
     - 434,772
     - not reported
     - 515,771 after 10
   * - 1.2:1 outline (east strip 58.3 um), stock derating
     - 76,626
     - 43,755
     - 11,101
   * - 1.2:1 outline, M3 0.10, M5 0.05, M7 0.05
     - 53,668
     - 27,796
     - 2,648

The counts after two and four iterations are the sums of the congestion reports that the router
wrote every second iteration.

Diagnosis
---------

The router was slow, not large: its peak was 2.7 GB on the old outline, with a GCell grid of
0.57 um (1170 x 875 GCells) and 794,000 guide boxes for 81,778 nets, which is about ten a net.
Each congestion iteration took one to two minutes and the router ran all of them, since the
overflow never fell. Most of the overflow was vertical, in the middle of the east strip: 2,908
nets crossed its mid-height in a strip of 24 um, about 2.4 times what M3, M5 and M7 hold there.
They are the link stage's row and store buses, and the store multiplexers, which take bit k of
both rows and therefore all stand near the middle channel.

The partition abstract blocks M1 to M6 over each partition and has 5,536 pins on its edges, all
inside the blocked GCells. Opening M4 and M5 by one GCell along the partition edges, in a copy of
the abstract, changed the first pass from 53,668 to 53,149, so the abstract is not the cause.
Shifting the GCell grid origin by 0.416 um changed nothing. The CUGR router stopped on an
assertion at its start.

Fix
---

The floorplan keeps the east strip at least 58 um wide, which the 1.2:1 outline gives, and
global routing derates M3 by 0.10 and M5 and M7 by 0.05. Both are in the scripts of the run that
follows, top_15_partition_run16. On its placed and repaired netlist with the clock tree, two
congestion iterations still left at least 92,404 of overflow in the middle of the east strip,
so the fix holds for the placement before repair only. The session's peak stayed at 2.3 GB.
