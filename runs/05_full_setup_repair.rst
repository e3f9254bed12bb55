Run 05: setup repair on every endpoint, then slew repair
========================================================

Run 05 kept the floorplan of run 04. Setup repair covered every violating endpoint in three
passes, and a second slew repair followed it before the last legalization.

What the tools said
-------------------

::

    [INFO RSZ-0099] Repairing 785 out of 785 (100.00%) violating endpoints...
       0* |   0 |    0 | 0 | 0 | 0 | +0.0% | -97.782 | -34738.4 | -28178.5 | 785 | rly_st_out[326]
    final | 878 | 1864 | 0 | 0 | 0 | -0.5% | -50.277 | -17274.5 | -10714.5 | 591 | rly_ret_out[404]
    [INFO RSZ-0059] Removed 878 buffers.
    [INFO RSZ-0034] Found 1259 slew violations.
    [INFO RSZ-0038] Inserted 1294 buffers in 1259 nets.
    Design area 39354 um^2 56% utilization.
    [place] done in 2440 s

The report stage gave WNS -83.8 ps, TNS -18.7 ns, hold +0.6 ps at the fast corner, 99,281
cells and 55.8% utilization, with 420 pins over the slew limit.

Diagnosis
---------

- Setup repair reached -50.3 ps by taking out 878 buffers. The slew repair after it put 1,294
  buffers back on the relay nets, and the relays lost 34 ps again.
- The 420 pins over the slew limit are output ports and the buffers next to them. The port
  buffers were inserted before global placement, which pulled them along their relay nets
  away from the pins, and repair does not touch the net from a port buffer to its pin.

Fix
---

- Ports are buffered after global placement, where the buffers stand at their pins, as in the
  stock flow.
- Setup repair keeps the buffers of slew repair (``-skip_buffer_removal``), and no slew repair
  follows it.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run 04
     - run 05
   * - WNS, TNS (ps)
     - -53.2, -22919
     - -83.8, -18710
   * - pins over the slew limit
     - 700
     - 420
   * - utilization
     - 55.7%
     - 55.8%
