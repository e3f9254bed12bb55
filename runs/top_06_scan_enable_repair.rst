top_06_scan_enable_repair: scan_en repaired for mode shift
===========================================================

The partition views were rewritten from a new partition placement (``build/vrf_simd/7_place.odb``,
309.744 x 235.44 um, all four views from it). The repair session freed ``scan_en`` from the case
analysis of the func constraints. The die is 663.498 x 498.96 um with channels of 7.92 and
7.944 um.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - figure
     - value
   * - cells (taps excluded)
     - 61,628
   * - cell area
     - 7,751 um2
   * - utilization (cells and macros over the core)
     - 91.6%
   * - setup, mode func, slow corner
     - WNS -504.3 ps, TNS -299,962 ps
   * - setup, mode shift, slow corner
     - +3,445.9 ps
   * - hold, modes func and shift, fast corner
     - +0.2 ps
   * - unconstrained endpoints (func)
     - 160, the partitions' ``scan_out`` pins, which have no arc in the partition view yet
   * - slew violations (func, slow)
     - 5,448 pins, on nets that the partitions drive (``rly_st_out`` pins at 592 ps in the
       partition view) and on ``test_mode`` (1.7 ns)

All clocks are ideal. Every failing func path is in the link stage: the row return bus
handshake from ``u_simd0/ret_ready`` through the relay of ``u_simd1`` (209 ps) into
``u_link.turn``, ``bus_simd``, ``mem_ret_ready`` and ``held_valid`` (-477 to -504 ps), the reset
into ``u_link.bus_valid`` (-435 ps) and the ``u_link.bus_data`` enables (-414 to -426 ps). The
paths are written up for the RTL. ``signoff run --early`` on this database passed lock,
placement (taps), exceptions, constrained and sdc.

Decision: the repair session frees ``test_mode`` too, so that its net is buffered.
