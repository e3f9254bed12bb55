top_12_sizing_after_slew_repair: setup closed with the slew repaired
=====================================================================

A setup repair by sizing alone follows the second slew repair. The RTL, floorplan, global
placement and chains are those of top_11, so only the placement stage and the reports were run
again. The partition views are those of top_08, from the partition placement of 07:31.

::

    make -f flow/vrf_top.mk PARTITION_DIR=build/vrf_top_partition THREADS=6 place-top
    TOP_REPORT=image TOP_IMAGE_WIDTH=600 openroad -exit -no_init -threads 2 scripts/top/reports.tcl

What the tools said
-------------------

::

    floorplan: die 667.332 x 498.960 um, ratio 1.337
    scan_chains: 1071 flops in the west half, 3 chains of up to 357
    scan_chains: 4362 flops in the east half, 9 chains of up to 485
    [INFO RSZ-0038] Inserted 18995 buffers in 5307 nets.
        final | 19 | 83 | 3 | 0 | 5 | -0.0% |   13.233 | -8750.0 |    0.0 |  0 | u_debug.bridge_rdata\[31\]$_DFFE_PP_/D
    place: 81 slew and 0 load violations after setup repair
    [INFO RSZ-0038] Inserted 288 buffers in 202 nets.
           0* | 19 |  0 | 3 | 0 | 0 | +0.0% | -111.506 | -8861.5 | -653.4 | 12 | u_debug.bridge_rdata\[29\]$_DFFE_PP_/D
        final | 19 | 35 | 3 | 0 | 4 | +0.0% |   16.917 | -8750.0 |    0.0 |  0 | u_simd0/ret_simd[0]
    Total Placement Failures:          0
    reports: func slow max worst slack 20.5 ps, total 0.0 ps
    reports: func fast min worst slack 0.3 ps, total 0.0 ps
    reports: shift slow max worst slack 3481.0 ps, total 0.0 ps
    reports: shift fast min worst slack 0.3 ps, total 0.0 ps

Result
------

Every func and shift endpoint meets setup at the slow corner and hold at the fast corner with
ideal clocks, no pin breaks the slew or capacitance limit in either mode or corner, and the
placement is legal. The paths with the least setup slack are still those of the floorplan:

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - path
     - slack (ps)
     - cause
   * - ``u_link.bus_simd[0]`` to ``u_simd0/ret_simd[0]``
     - +20.5
     - row bus through the relay of ``u_simd1``
   * - ``u_link.held_row[0]`` to ``u_link.bus_mask[9]``
     - +25.6
     - row bus data select, length of the strip
   * - ``u_debug.scalar_simd[0]`` to ``u_debug.bridge_rdata[28]``
     - +28.3
     - scalar memories at both ends of the west strip

The east strip holds 4,163 um2 of cells at 35% density, the west strip 1,108 um2, the channels
355 um2 (the ``scan_en`` tile buffers among them) and the north and south margins 600 um2 of port
buffers. The picture of the placement is ``vrf_top_placed.png`` in the run records.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - figure
     - value
   * - die
     - 667.332 x 498.96 um, west strip 15.9 um, east strip 24.0 um
   * - synthesized top
     - 19,814 cells, 2,851 um2, 5,441 flops, 8 clock gates
   * - cells (taps excluded)
     - 52,077
   * - cell area
     - 6,227 um2
   * - utilization (cells and macros over the core)
     - 90.6%
   * - setup, mode func, slow corner
     - WNS +20.5 ps, TNS 0 (top_07: -513.9 ps, -307,324 ps)
   * - setup, mode shift, slow corner
     - +3,481.0 ps
   * - hold, modes func and shift, fast corner
     - +0.3 ps
   * - slew and capacitance violations (both modes, both corners)
     - none
   * - unconstrained endpoints (func)
     - 160, the partitions' ``scan_out`` pins, which have no arc in the partition view yet

``signoff run --early`` on this database passed lock, placement (taps, all 52,077 cells on
rows), exceptions, constrained and sdc (SIGNOFF PARTIAL). All clocks are ideal. No clock tree,
global routing or sign-off timing was run, so overflow, DRC and the clock gates' enable timing
after the tree is built are not measured.
