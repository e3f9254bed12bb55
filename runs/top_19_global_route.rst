top_19: the top rebuilt on the partition of run 22 at its tree stage
=====================================================================

Top run 19 rebuilds the top from an empty build folder with the scripts of top run 18, on views
of the partition of run 22 taken from its tree stage (``9_cts.odb``, placement parasitics),
and takes it through placement, clock tree and global route. It was not routed in detail. The
partition's database was copied to a folder of its own and named by ``PARTITION_DIR``, so that
the top's views did not change while the partition went on to route::

    make build/vrf_top/5_1_global_route.odb PARTITION_DIR=build/simd_snap22

Figures
-------

From ``build/vrf_top/4_cts.log`` and ``5_1_global_route.log`` of this run:

::

    floorplan   die 685.422 x 546.480 um (1.254:1), 5,441 flops, 5,433 swapped to scan
    partition   registers 309.8 ps after the clk pin (clocked slow view, placement parasitics)
    tree        clk 589.9 ps at the top registers, 567.5 ps at the partition registers,
                skew 47.6 ps across the levels; ctl_clk 806.1 ps, skew 7.1 ps,
                toggle register at 568.8 ps
    hold repair 12,718 buffers in the tree stage (14,315 in top run 18)
    global route overflow 20,028 after ten passes (M6 3,331, M5 1,192, M7 760; top run 18: 20,250)
    setup       -403.9 ps (total -31,471.0 ps), u_simd1/dbg_rdata[13] through u_simd0's relay
                to u_debug.bridge_rdata[13]
    hold        -448.3 ps (total -103,710.5 ps), ctl_rst_n to u_reset_stages.ctl_stage1
    slew        296 violations, no load violations
    memory      3.3 GB peak in the global route stage, 1,078 s

The figures repeat those of top run 18 except where the partition's view differs: the view of
the tree stage gives 310 ps of insertion where the routed partition of run 19 gave 443 ps, so
``clk`` reaches the top's registers at 590 ps, under the 595 ps target, while the routed
partition will move that back. The worst setup path is the partition's own debug read path
(785 ps from ``clk`` to ``dbg_rdata`` in the view) followed by a chain of 20 ``BUFx2`` repeaters
across the east strip. The worst hold path is the control reset input, whose input delay counts
from ``clk`` while the register that takes it is clocked by ``ctl_clk``, 237 ps later.

What is open
------------

- The control domain follows ``clk`` by 237 ps, and the paths into it miss hold. They are timed
  single-cycle. Hold repair for them in a session with one corner loaded, or the divider's
  register clocked earlier as a listed offset, has not been written.
- The top is not routed in detail on this partition, and its sign-off run waits for the routed
  partition of run 22.
