top_10_east_chain_ports: chain ports of the east strip, second slew repair
==========================================================================

The nine scan chains of the link stage have their ports on the east edge and take only flops of
the east half, slew and load are repaired once more after setup repair, and the link stage takes
the core reset from the top's reset stages again. The partition views are those of top_08.

::

    make -f flow/vrf_top.mk PARTITION_DIR=build/vrf_top_partition THREADS=6 place-top

What the tools said
-------------------

::

    pins: 9 top scan chains on the east edge
    scan_chains: 1071 flops in the west half, 3 chains of up to 357
    scan_chains: 4360 flops in the east half, 9 chains of up to 485
    [INFO RSZ-0038] Inserted 19489 buffers in 5382 nets.
           0* | 0 |  0 | 0 | 0 | 0 | +0.0% | -402.330 | -9164.4 | -1887.6 | 13 | u_simd2/rst_n
        final | 2 | 31 | 0 | 0 | 0 | -0.0% | -102.150 | -8852.1 |  -358.9 |  5 | u_simd2/rst_n
    [WARNING RSZ-0062] Unable to repair all setup violations.
    place: 73 slew and 0 load violations after setup repair
    [INFO RSZ-0038] Inserted 288 buffers in 208 nets.
    reports: func slow max worst slack -150.7 ps, total -547.4 ps
    reports: func fast min worst slack 0.3 ps, total 0.0 ps

Diagnosis
---------

The scan ports and the slew are closed: no chain path fails, and no pin breaks the slew or
capacitance limit in either mode. The five failing endpoints all start at
``u_reset_stages.core_rst_n``: the reset pins of ``u_simd2`` (-150.7 ps) and ``u_simd0``
(-149.0 ps), and the debug bridge state and ``sclr_ready`` in the west strip (-83 ps). The
partitions need their reset at the pin about 980 ps after the clock. With the link stage's
reset flops 650 um away on the same net, the reset tree is built for the whole die, and the
partition pins come late. The slew repair after setup repair added 48 ps to the partition reset
pins.

Fix
---

The link stage stages the reset port itself again, as in top_09, where no reset path failed.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - figure
     - value
   * - die
     - 667.332 x 498.96 um, west strip 15.9 um, east strip 24.0 um
   * - cells (taps excluded)
     - 52,587
   * - cell area
     - 6,272 um2
   * - utilization (cells and macros over the core)
     - 90.6%
   * - setup, mode func, slow corner
     - WNS -150.7 ps, TNS -547.4 ps (top_09: -26.9 ps, -26.9 ps)
   * - setup, mode shift, slow corner
     - +3,448.2 ps
   * - hold, modes func and shift, fast corner
     - +0.3 ps
   * - slew and capacitance violations (func and shift)
     - none (top_09: 118 pins)
   * - unconstrained endpoints (func)
     - 160, the partitions' ``scan_out`` pins

All clocks are ideal. No global routing was run, so overflow and DRC are not measured.
