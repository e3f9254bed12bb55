top_08_registered_link_handshake: partition handshakes registered at the top
===============================================================================

The link stage registers the partitions' ``ret_ready`` and ``st_valid`` (with ``st_link``)
before its own logic uses them, so the row return bus handshake and the store arbiters no longer
start at a partition pin behind a relay. A quarter stays on its row bus until the top has seen
it taken, and a store port is given ready only while it is seen to hold a quarter. The link stage
also stages ``rst_n`` with its own two registers. The partition views came from the partition
placement of 07:31 (copied to ``build/vrf_top_partition``), whose ports are those of top_07.

::

    make -f flow/vrf_top.mk PARTITION_DIR=build/vrf_top_partition THREADS=6 place-top

What the tools said
-------------------

::

    floorplan: partition 309.744 x 235.44 um, top cells 3581 um2
    floorplan: west strip 16.3 um, east strip 20.3 um
    place: 23153 slew and 497 load violations before repair
    [INFO RSZ-0038] Inserted 33070 buffers in 5941 nets.
    worst slack max -1043.83
           0* | 0 |   0 | 0 | 0 | 0 | +0.0% | -1143.045 | -19191.3 | -3566047.2 | 7262 | u_link.bus_data\[7\]$_DFFE_PP_/D
        final | 68 | 524 | 2 | 0 | 1 | +0.0% |  -695.622 | -16016.9 | -2349896.5 | 7056 | u_simd1/scan_en
    reports: func slow max worst slack -563.0 ps, total -576577.6 ps
    reports: func fast min worst slack 0.2 ps, total 0.0 ps

Diagnosis
---------

Every failing func endpoint is in the link stage, and none starts at a partition any more
(worst path of each endpoint, grouped):

.. list-table::
   :header-rows: 1
   :widths: 44 14 14 28

   * - start and end
     - worst (ps)
     - endpoints
     - what carries it
   * - ``bus_simd`` to ``bus_data``
     - -563
     - 512
     - row bus enable, 539 loads
   * - ``mem_ret_valid`` to ``held_word``
     - -490
     - 251
     - return register enable
   * - ``held_row`` to ``bus_data``
     - -453
     - 11
     - row bus data select
   * - ``grant_simd`` to ``mem_st_data``, ``tail_word``
     - -432
     - 307
     - store data select
   * - ``mem_st_ready``, ``lds_st_ready`` to ``tail_word``
     - -322
     - 975
     - store buffer enable

The worst path runs up and down the 497 um east strip five times, through 40 wire repeaters
between two registers of the link stage: the logic gates of one register stage were placed by
wirelength alone, each at the middle of its far-flung loads. Each of the eight wide registers of
the link stage (540 bits) had an enable that fanned out to 540 multiplexers spread over half the
strip. The placement picture shows the east strip filled with repeaters and spilling into the
east end of the middle channel: the strip holds 5,705 um2 of cells, 2.0 times the link stage's
synthesized area, where the floorplan allowed 1.75 times. 2,743 pins broke the slew limit,
repeaters that legalization had moved away from their wires.

Fix
---

- The eight wide registers of the link stage load through clock gates (``clock_gate``, test
  enable on ``scan_en``), so each enable ends at one gate. Without the hold multiplexers of
  the 4,300 register bits, synthesis gives 19,814 cells and 2,851 um2.
- The link stage's reset stages hold the inverted reset, because synthesis had merged them with
  the top's own reset stages, so the link stage took its reset from the west strip.
- The strips are sized so that the east strip can take the 6,000 um2 placed here, 2.6 times the
  link stage's share of the smaller synthesized top, and the west strip 2.0 times its share.
- Global placement is timing driven, so that the link stage's control logic stays together.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - figure
     - value
   * - die
     - 664.038 x 498.96 um, west strip 16.3 um, east strip 20.3 um
   * - synthesized top
     - 27,827 cells, 3,581 um2, 5,431 flops
   * - cells (taps excluded)
     - 73,842
   * - cell area
     - 8,109 um2
   * - utilization (cells and macros over the core)
     - 91.6%
   * - setup, mode func, slow corner
     - WNS -563.0 ps, TNS -576,578 ps (top_07: -513.9 ps, -307,324 ps)
   * - setup, mode shift, slow corner
     - +3,551.5 ps
   * - hold, modes func and shift, fast corner
     - +0.2 ps
   * - slew violations (func, slow)
     - 2,743 pins
   * - unconstrained endpoints (func)
     - 160, the partitions' ``scan_out`` pins

All clocks are ideal. No global routing was run, so overflow and DRC are not measured.
