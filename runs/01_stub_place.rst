Run 01: placement of the port-and-macro stub
============================================

The flow was first run on a stub with the partition's ports and its 16 macros, named as in the
plan, while the RTL was being written. The stub had 51,066 cells after synthesis (9,915 flops,
6,587 um2 of cells), and the floorplan gave a die of 257.04 x 235.44 um at 56% from the
synthesized area.

What the tools said
-------------------

::

    [INFO GPL-1013] Total timing-driven delta area: 4994.46 (+54.75%)
    [INFO GPL-1014] Final placement area: 12101.84 (+32.67%)
    Design area 35518 um^2 61% utilization.
    worst slack max -67.94
    [INFO RSZ-0094] Found 641 endpoints with setup violations.
        final |  617 |  816 |  29 | 0 | 0 | -0.3% | -19.328 | -61934.1 | -74.2 | 13 | rly_ret_out[358]
    [place] done in 3060 s

The report stage, with the scan controls held low, gave WNS -21.8 ps, TNS -339 ps, and hold
-14.0 ps at the fast corner (SRAM address and write data inputs, 58 ps required).

Diagnosis
---------

- Slew repair on long nets (relay feedthroughs across the die, staging data to the north band,
  the scan enable) grew the cell area by about a third, so a core sized from the synthesized
  area ends near 61%, not 56%.
- The worst setup paths are the relay feedthroughs from ``ret_*`` to ``rly_ret_out`` on the far
  edge, which have 300 ps for the full die width.
- Setup repair with TNS recovery took about 25 of the 51 minutes.

Fix
---

- The floorplan sizes the core for the placed partition, with an allowance of a quarter of the
  cell area for placement repair.
- Setup repair is limited to the worst path (``-repair_tns 0``, two passes).
- Hold is left to the clock tree stage, where the SRAM inputs need delay buffers.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - before repair_timing
     - after
   * - WNS (ps)
     - -67.9
     - -21.8
   * - utilization
     - 61%
     - 60.6%
