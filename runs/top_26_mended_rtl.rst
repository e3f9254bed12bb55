Top run 26: the top with the mended RTL, on partition run 33
============================================================

Top run 26 builds the top from synthesis to its final database with the RTL of 37c76e6 on
partition run 33, the partition laid out with the same RTL. The top's own mends are the control
domain's reset before ``ctl_clk`` stops (two more registers in the divider and a hold register
in the reset stages) and the store arbiter's unsigned index. The detailed router runs on 12
threads (c9848d6), after the partition's router has ended::

    make finish-top
    signoff run signoff/vrf_top.toml --only (every check but drc, lvs and record) -j 6 --record

Synthesis to global route took 35 minutes on four threads, beside the partition's sign-off. The
two detailed passes took 39 minutes (2,342 s) on 12 threads, against 89 minutes on four in top
run 25, with a peak of 29.3 GB.

Flow
----

.. list-table::
   :header-rows: 1

   * - figure
     - top run 25
     - top run 26
   * - cells synthesized
     - 19,806 (top run 20)
     - 19,838
   * - global route overflow
     - 19,196
     - 19,422
   * - global route setup, hold
     - -235.8 ps, -373.4 ps
     - -271.3 ps, -359.7 ps
   * - tree stage: ``clk`` at the top's and the partitions' registers, skew
     - 768.4 ps, 729.2 ps, 61.0 ps
     - 759.7 ps, 737.7 ps, 50.1 ps
   * - tree stage: ``ctl_clk`` insertion, toggle register
     - 646.2 ps, 408.3 ps
     - 652.1 ps, 408.6 ps
   * - detailed route violations after each pass
     - 117,555, 94,789
     - 118,316, 97,429

The project's checks on the final database: SLVT 0.4% (291 of 71,857 cells), channels 7.968
and 7.944 um, 139.7 um of trunk clock wire off M6 and M7 on 27 nets (34.6 um on
``clk_divider``, 23.5 um on ``clknet_2_0_0_clk_west_free``; top run 25: 322.0 um on 24 nets).
Scan shift passes through all 172 chains from the top ports.

Sign-off
--------

Every check but drc, lvs and record: SIGNOFF PARTIAL with 21 checks passing, open on routing,
ir, slack, clocks, electrical and levels, each listed in ``signoff/pending``::

    PASS  bench        15 of 15 items passed, 224 s
    OPEN  electrical   7 of 13 items passed, 320 s
    OPEN  slack        26 of 36 items passed, 320 s
    PASS  gatesim      24 of 24 items passed, 360 s
    OPEN  ir           0 of 2 items passed, 757 s
    OPEN  routing      4 of 40 items passed, 1394 s
    PASS  mutants      2 of 2 items passed, 1495 s
    OPEN  clocks       11 of 13 items passed, 1555 s
    OPEN  levels       0 of 1 items passed, 0 s
    SIGNOFF PARTIAL vrf_top (not signed off): 21 passed; open: routing, ir, slack, clocks,
    electrical, levels; not applicable: frozen, antenna, rebuilt, faults, record; not run: drc, lvs

.. list-table::
   :header-rows: 1

   * - figure
     - top run 25
     - top run 26
   * - setup at SS
     - -305.9 ps (2,016 endpoints, partition store tags into the link stage)
     - -341.6 ps (2,542 endpoints, u_link.held_row[0] to u_link.bus_reg[7])
   * - hold at SS and FF, mode func; at SS, mode shift
     - -155.7, -130.2; -237.4 ps
     - -160.6, -109.3; -221.8 ps
   * - slew pins over 100 ps at SS
     - 861
     - 865, worst 210.8 ps
   * - clock pin slew at TT
     - 131.4 ps (12 pins)
     - 106.5 ps (8 pins, u_link.bus_simd[2])
   * - static IR drop, VDD and VSS
     - 1.84%, 2.05%
     - 1.79%, 2.09%
   * - gate-level bench, mutants
     - 24 of 24, 100% (control 95.0%)
     - 24 of 24, 100% (control 95.0%, survivor 99)

The sign-off figures were written to ``runs/signoff.csv`` by the same run (``--record``).

Flat timing
-----------

``scripts/check/flat_timing.sh`` with both netlists and every net annotated: 45 of 64 items
pass.

.. list-table::
   :header-rows: 1

   * - figure
     - top run 25
     - top run 26
   * - setup at SS, mode func
     - -300.4 ps
     - -341.6 ps
   * - hold at SS and FF, mode func
     - -155.7 ps, -130.2 ps
     - -160.6 ps, -109.2 ps
   * - hold at SS and FF, mode shift
     - -237.4 ps, -179.0 ps
     - -221.8 ps, -164.3 ps
   * - ``clk`` insertion at SS (mean), skew
     - 889.3 ps (789.4), 130.4 ps
     - 893.8 ps (781.9), 144.3 ps
   * - ``ctl_clk`` insertion at SS, skew
     - 734.6 ps, 7.5 ps
     - 753.2 ps, 8.8 ps

Not done
--------

drc (about two hours of eleven cores) was not run on this top, and the LVS check still cannot
run on the top's GDS on this machine (its pending row). The hand-off views were not written
again for partition run 33 and top run 26. No repair runs after the top's detailed route.
