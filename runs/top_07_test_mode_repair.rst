top_07_test_mode_repair: test_mode repaired too
===============================================

The repair session freed ``test_mode`` as well as ``scan_en`` from the case analysis of the func
constraints. The partition views were rewritten from the partition's placement of 05:20
(``build/vrf_simd/7_place.odb``), with the same outline and pins as in top_06, so the floorplan
and the global placement are those of top_06.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - figure
     - value
   * - cells (taps excluded)
     - 61,658
   * - cell area
     - 7,149 um2
   * - utilization (cells and macros over the core)
     - 91.4%
   * - setup, mode func, slow corner
     - WNS -513.9 ps, TNS -307,324 ps
   * - setup, mode shift, slow corner
     - +3,447.9 ps
   * - hold, modes func and shift, fast corner
     - +0.2 ps
   * - unconstrained endpoints (func)
     - 160, the partitions' ``scan_out`` pins, which have no arc in the partition view yet
   * - slew violations (func, slow)
     - 151 repeater inputs, 77 ps over the limit on average, none on ``test_mode``

All clocks are ideal. The failing func paths are those of top_06, in the link stage: the row
return bus handshake from ``u_simd0/ret_ready`` through the relay of ``u_simd1`` into
``u_link.bus_simd``, ``turn``, ``mem_ret_ready`` and ``held_valid`` (-489 to -514 ps) and the
``u_link.bus_data`` enables (-436 to -438 ps). The slew violations are at repeaters that
legalization moved away from their long wires. ``signoff run --early`` on this database passed
lock, placement (taps), exceptions, constrained and sdc (SIGNOFF PARTIAL). No global routing,
clock tree or sign-off slack was run.
