Run 06: port buffers after global placement
===========================================

Run 06 kept the floorplan of runs 04 and 05. The ports were buffered after global placement, so
that each buffer stands at its pin, and setup repair kept the buffers of slew repair. It is the
placement that the committed scripts give.

What the tools said
-------------------

::

    [INFO RSZ-0038] Inserted 6996 buffers in 3523 nets.
    final | 7636 | 3528 | 1 | 0 | 0 | +0.1% | -61.557 | -27722.3 | -21162.3 | 711 | rly_ret_out[179]
    [INFO RSZ-0059] Removed 7636 buffers.
    Design area 39476 um^2 56% utilization.
    [place] done in 1190 s

The report stage gave WNS -66.5 ps and TNS -23.2 ns at the slow corner, hold -2.1 ps at the fast
corner, 101,087 cells (50,556 buffers), 55.9% utilization and 267 electrical violations.

Diagnosis
---------

- Setup repair still removed 7,636 buffers despite ``-skip_buffer_removal`` in its own passes,
  and ended at -61.6 ps on a relay output (``rly_ret_out``). Legalization after it cost 5 ps.
- Every path within 20 ps of the worst is again a relay feedthrough across the 309.7 um of the
  partition. The feedthroughs get 300 ps, which the placement estimate of the platform's wire
  resistance (32 ohm/um on every layer) cannot meet over that width.
- The best placement so far remains run 04 (-53.2 ps), whose scripts were not kept.

Next
----

- Estimate the relay nets on M6 (12 ohm/um), where they will be routed over the macros, or time
  them after global routing, before any further repair.
- Narrow the outer strips, which set the feedthrough length.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run 04
     - run 05
     - run 06
   * - WNS, TNS (ps)
     - -53.2, -22919
     - -83.8, -18710
     - -66.5, -23176
   * - hold at the fast corner (ps)
     - +0.1
     - +0.6
     - -2.1
   * - cells, buffers
     - 98,739, 48,208
     - 99,281
     - 101,087, 50,556
   * - utilization
     - 55.7%
     - 55.8%
     - 55.9%
