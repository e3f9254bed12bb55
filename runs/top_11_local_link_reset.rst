top_11_local_link_reset: link stage reset staged beside the links
==================================================================

The link stage stages the reset port with its own two registers again, on the floorplan,
chains and repair of top_10. The partition views are those of top_08.

::

    make -f flow/vrf_top.mk PARTITION_DIR=build/vrf_top_partition THREADS=6 place-top

What the tools said
-------------------

::

    [INFO RSZ-0038] Inserted 18995 buffers in 5307 nets.
           0* | 0 |  0 | 0 | 0 | 0 | +0.0% | -206.922 | -9090.0 | -2607.0 | 20 | u_debug.bridge_rdata\[28\]$_DFFE_PP_/D
        final | 19 | 83 | 3 | 0 | 5 | -0.0% |   13.233 | -8750.0 |     0.0 |  0 | u_debug.bridge_rdata\[31\]$_DFFE_PP_/D
    place: 81 slew and 0 load violations after setup repair
    [INFO RSZ-0038] Inserted 288 buffers in 202 nets.
    reports: func slow max worst slack -107.9 ps, total -609.0 ps
    reports: func fast min worst slack 0.3 ps, total 0.0 ps

Diagnosis
---------

No reset path fails. Setup repair closed the func mode at +13.2 ps, and the second slew repair
opened it again: the twelve failing endpoints are all ``u_debug.bridge_rdata``, from the debug
bridge's SIMD select ``u_debug.scalar_simd`` (-107.9 ps). The select runs from the middle of the
west strip to the scalar memories at its north and south ends, and the read data comes back to
the middle. The slew repair rebuffered those long wires in the strip after setup repair had
sized them.

A sizing-only setup repair on this database (``repair_timing -skip_buffering
-skip_buffer_removal``, then legalization) gave +20.5 ps, TNS 0, and no slew or capacitance
violation with the scan controls held or free. With buffer removal allowed it gave +9.7 ps and
left 6 slew violations.

Fix
---

A sizing-only setup repair follows the second slew repair.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - figure
     - value
   * - cells (taps excluded)
     - 52,077
   * - cell area
     - 6,226 um2
   * - utilization (cells and macros over the core)
     - 90.6%
   * - setup, mode func, slow corner
     - WNS -107.9 ps, TNS -609.0 ps (top_10: -150.7 ps, -547.4 ps)
   * - setup, mode shift, slow corner
     - +3,481.0 ps
   * - hold, modes func and shift, fast corner
     - +0.3 ps
   * - slew and capacitance violations (func and shift)
     - none

All clocks are ideal. No global routing was run, so overflow and DRC are not measured.
