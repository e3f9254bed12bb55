top_15_partition_run16: the top on the partition of run 16, to routing
=========================================================================

The top was floorplanned and placed around the partition of run 16 (282.528 um wide in its first
abstract, 286.416 x 259.2 um in the abstract used here), and taken through its clock tree and
routing with ``flow/vrf_top_route.mk``. The partition views are those of the run 16 clock tree
database. Placement ran while the views still came from that run's scan database with one
buffer on clk, which this run showed to be wrong (see Clock tree), so its repair saw false
setup misses at the partition's inputs. The placement was timed again on the final views.

::

    make build/top_r15/3_place.odb TOP_BUILD=build/top_r15 PARTITION_DIR=build/top_partition_r15 THREADS=4
    make cts-top TOP_BUILD=build/top_r15 PARTITION_DIR=build/top_partition_r15 THREADS=4
    TOP_BUILD=build/top_r15 TOP_REPORT=setup TOP_MODE=func openroad -exit -no_init -threads 1 scripts/top/reports.tcl
    TOP_BUILD=build/top_r15 TOP_REPORT=hold TOP_MODE=func openroad -exit -no_init -threads 1 scripts/top/reports.tcl

What the tools said
-------------------

::

    floorplan: west strip 15.8 um, east strip 59.2 um
    floorplan: die 655.776 x 546.480 um, ratio 1.200
    partition_views: built tree of 1675 nets, 12670 register pins at 141.2 to 262.8 ps
    partition_views: mean clock insertion 225.1 ps
    reports: func slow max worst slack -562.8 ps, total -76810.8 ps
    reports: func fast min worst slack -37.4 ps, total -130975.8 ps
    cts: 0 wire repair buffers in the trunk
    cts: 88 stray registers moved to the nearest leaf, 7 clock repair buffers removed
    cts round 1: clock partitions     4 pins, arrival 252.1 to 253.3 ps, mean 252.7, spread 1.1
    cts round 1: clk insertion 573.9 ps at the top registers, 478.4 ps at the partition registers, skew 198.1 ps across the levels
    cts tree: clock partitions     4 pins, arrival 336.8 to 337.9 ps, mean 337.4, spread 1.1
    cts tree: clock west_free    840 pins, arrival 542.9 to 631.2 ps, mean 573.4, spread 88.3
    cts tree: clk insertion 631.2 ps at the top registers, 563.0 ps at the partition registers, skew 95.5 ps across the levels
    cts tree: ctl_clk insertion 563.0 ps, skew 11.2 ps
    worst slack max -615.48
    tns max -117122.23
    worst slack min -169.40
    tns min -10480.28
    cts: done after 890 s

Figures
-------

Clock arrivals are the latest rising edges at the slow corner, from placement parasitics with the
clock wires on M6. The setup and hold figures after the tree come from one session with both
corners loaded, so they are estimates.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - die
     - 655.776 x 546.48 um, 1.200:1, east strip 59.2 um, west strip 15.8 um
   * - channels
     - 7.968 um (vertical), 7.944 um (middle)
   * - cells, cell area after placement
     - 65,661, 7,606 um2
   * - setup WNS, TNS after placement (ideal clocks, slow)
     - -562.8 ps, -76,810.8 ps
   * - hold WNS, TNS after placement (ideal clocks, fast)
     - -37.4 ps, -130,975.8 ps
   * - partition ``clk`` pins
     - 336.8 to 337.9 ps (252.7 before the three delay buffers ahead of the root)
   * - partition registers (view: 141 to 263 ps after the pin, mean 225.1)
     - mean 562.5 ps
   * - top registers
     - 535.7 to 631.2 ps, group means 552.8 to 574.1 ps
   * - ``clk`` insertion at the top registers, skew across the levels
     - 631.2 ps against 595, 95.5 ps
   * - ``ctl_clk`` insertion, skew
     - 561.6 ps, 11.2 ps
   * - SGPR memory clock pins
     - 581.8 to 616.1 ps
   * - setup WNS, TNS after the tree and repair
     - -615.5 ps, -117,122 ps
   * - hold WNS, TNS after the tree and repair
     - -169.4 ps, -10,480 ps (139 hold buffers)

Clock tree
----------

The trunk now reaches the partition pins at 252.7 ps, against 284 ps in top run 14 on a smaller
die, with SLVT ``BUFx24`` every 120 um, a root buffer of its own for the partitions' arms and no
hub buffer. The partition's own tree, 225 ps at the slow corner, is faster than planned, so the
top's latest register groups could not come down to it: the flow put three delay buffers ahead
of the root, which took the partition pins to 337 ps and every group mean to within 12 ps of
the partitions'. The insertion of 631 ps misses the 595 ps target by the tail of the west strip's
tree (542.9 to 631.2 ps), a strip 15.8 um wide and 544 um tall. The skew across the levels, 95.5
ps, counts the partition's registers at their mean, since the view gives no spread.

Three faults were found and mended on the way, on a trial tree of the run 15 placement:

- The partition view of a database without a tree gave the clk pin the sum of its register
  pins, 2.07 pF, and the partition pins were reached at 1,655 ps. A buffer added to the
  partition in the view session gave a small load but entered the views' clock tree path with
  436 ps, and placement saw setup misses of 470 ps at the partition's inputs. The clocked view
  now takes the input load of a ``BUFx16f`` instead, and the view from a built tree needs no
  correction.
- The tree builder's clusters took registers up to 220 um from their leaf buffer, and its wire
  repair put up to two buffers ahead of them. Moving them to the nearest leaf of their own tree
  took the west group's spread from 117 to 45 ps and that of the gated registers from 151 to 71 ps.
- The deepest gated tree, of the row 1 bus registers, whose flops stand in two clusters 250 um
  apart, came 45 ps after the other gates. Each gate is now balanced as a group of its own.

Global routing and detailed routing
-----------------------------------

``make route-top`` was started at 15:14 and stopped after 17 s, in global routing, when the
available memory of the machine fell to 7.9 GB: the partition's detailed routing held 37.5 GB
at the time. A session of global routing alone, with the layers and derating of ``route.tcl``
and no timing, was then run on ``4_cts.odb`` under the same watch and stopped in its third
congestion iteration, after 84 s at 2.3 GB, when the available memory fell to 8.1 GB:

::

    openroad -exit -no_init -threads 2 build/top_r15/grt_check/grt.tcl
    grt_check: 245 leaf clock nets routed as signals
    [INFO GRT-0102] Start extra iteration 2/10

Its congestion report after two iterations holds 20,000 GCell edges, the most the router
writes, with 92,404 of overflow, 60,505 of it vertical, nearly all in the east strip between x
580 and 620 um and y 220 and 320 um. On the placement before repair the same settings had left
27,796 after two iterations, so the repaired netlist with its clock tree needs more than the
58 um strip and the lower derating give, in the middle of the strip where the store multiplexers
of both rows meet. The top has no overflow figure of a finished global route, no detailed route,
no ``final.odb`` and no GDS, and sign-off was not run.

Worst paths
-----------

After the tree, the twelve worst setup endpoints are ``scan_out`` ports in mode func, whose
100 ps budget cannot hold a chain output of ``u_simd1`` or ``u_simd3`` that crosses about 600 um
of die to the west edge (-879 ps before repair). After placement on run 15, before the scan
outputs were timed against a tree, the worst paths were the partition's relay of the return data
through ``u_simd3`` into ``ret_reg`` of ``u_simd2`` (-101.7 ps) and the link stage's row select
into ``bus_data`` (-98.4 ps). The worst hold endpoints after the tree are the scan input behind
the divider's toggle register (-164 ps before repair) and the issue and scalar register inputs
(-84 to -89 ps).
