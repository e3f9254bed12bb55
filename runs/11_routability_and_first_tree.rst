Run 11: routability-driven placement and the first clock tree
=============================================================

Run 11 is run 10 with the return holding register's clock gate enabled from registers (the gate
enable missed setup by 215 ps once the clock tree was built, because the gate's clock pin sits
early in the tree and its enable came from the return bus inputs) and with routability-driven
global placement. The chains were then stitched, the clock tree built (``scripts/flow/cts.tcl``
with clusters of 24 sinks within 40 um) and the placement globally routed.

What the tools said
-------------------

::

    [INFO GPL-0042] Number of overflowed tiles: 105698 (47.13%)
    Design area 40973 um^2 58% utilization.
    scan_stitch: 40 chains, 12609 of 12609 flops, longest chain 316 (limit 500)
    [INFO RSZ-0046] Found 12417 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 12334 hold buffers.
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
        final |     182 |     295 |       10 |      0 |     4 |    -0.1% |  -29.877 | ... | u_return.hold_clear$_DFF_P_/D
    Design area 42801 um^2 61% utilization.

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1178231        725553           61.58%             8 /  1 / 25226
    M3             1662123       1441673           86.74%             1 /  8 / 120160
    M4             1287519        873586           67.85%             9 /  1 / 43808
    M5             1699289       1107470           65.17%             1 /  7 / 32836
    M6             1351206        940468           69.60%            11 /  1 / 17042
    Total          7178368       5088750           70.89%            30 / 18 / 239072

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup WNS after the tree, slow corner, placement parasitics
     - -29.9 ps (``u_return.hold_clear``)
   * - hold WNS after the tree, fast corner
     - -116 ps, on scan inputs between flops of different clock gates
   * - clock arrival at the flops from ``clk``, slow corner, before repair
     - 269 to 472 ps (5% to 95%: 354 to 451 ps), mean 403 ps
   * - hold buffers
     - 12,334
   * - global route overflow (one pass)
     - 239,072, mostly M3 in the channels
   * - global route time
     - 1 minute for the first pass; the overflow passes took over 5 minutes each and were
       stopped after three

Diagnosis
---------

The clock tree builder gives the 36 clock gates a tree of their own, so each gate's clock pin is
about 150 ps ahead of the flops and each gated group of 256 flops spreads along a whole channel.
Leaf nets of up to 92 um followed, and a leaf buffer delay of 158 ps at the fast corner. Scan
inputs that join flops of two gated groups then miss hold by up to 116 ps, and hold repair
stopped short of them.

The congestion report places the overflow in two kinds of place. Vertical overflow (M3) fills
both channels, where the staging, write and merge logic of each lane half sits between two
walls of SRAM pins and sends its data north to the operand stage. Horizontal overflow (M4 and
M6) lies over the two outer macro columns, which every wire from a channel to its edge must
cross on M6 alone, together with the relay groups that cross the whole partition. The clock
layer range made no difference: with every clock net on M2 to M6 the overflow was 239,072, with
all of them on M5 and M6 it was 232,193.

Fix
---

Run 12 widens the channels (the outer strips go from 15% to 8% of the free width each, the
channels from 35% to 42%), lowers the north band from 30 to 21.6 um, reserves fewer tracks on
the upper layers for the global route, and builds the clock tree with clusters of 12 sinks
within 20 um.
