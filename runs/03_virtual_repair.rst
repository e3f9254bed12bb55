Run 03: port buffers and thrown-away repairs in global placement
================================================================

Run 03 kept the floorplan of run 02 and changed the placement: every port got a buffer before
global placement, the repairs inside global placement were only used to weigh the nets
(``-keep_resize_below_overflow 0``), and one repair followed the placement. The relay output
delays were already 40 ps lower. The run was stopped in detailed placement, once the repair
figures were known.

What the tools said
-------------------

::

    [INFO GPL-1014] Final placement area: 11399.42 (+0.00%)
    [INFO RSZ-0034] Found 13381 slew violations.
    [INFO RSZ-0036] Found 1098 capacitance violations.
    [INFO RSZ-0038] Inserted 75978 buffers in 13336 nets.
    Design area 40734 um^2 62% utilization.

Diagnosis
---------

One repair after the placement buffered 13,336 nets with almost six buffers each, against
47,917 buffers in all in run 02. The nets are mostly the outputs of the 12,288 staging
registers, which stay beside their banks and reach the operand stage in the north band, the
store port in the east strip and the write register merge. Under the 100 ps slew limit each of
them needs a buffer tree.

Fix
---

- The repairs inside global placement are kept again, as in run 02, and the port buffers stay.
- The floorplan allowance for placement repair is raised from a quarter to 55% of the cell
  area, the growth measured in run 02, so that the placed partition is sized for 56%.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run 02
     - run 03
   * - buffers inserted after global placement
     - 8,593
     - 75,978
   * - utilization after repair_design
     - 60%
     - 62%
