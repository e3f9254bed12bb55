Run 06: port buffers after global placement
===========================================

Run 06 buffered the ports after global placement and let setup repair keep every buffer of
slew repair, with no slew repair after it. The floorplan was that of runs 04 and 05.

What the tools said
-------------------

::

    [INFO GPL-1014] Final placement area: 15565.86 (+41.11%)
    [INFO RSZ-0027] Inserted 618 BUFx2_ASAP7_75t_L input buffers.
    [INFO RSZ-0028] Inserted 3434 BUFx2_ASAP7_75t_L output buffers.
    [INFO RSZ-0038] Inserted 6996 buffers in 3523 nets.
    [INFO RSZ-0099] Repairing 1179 out of 1179 (100.00%) violating endpoints...
    final | 7636 | 3528 | 1 | 0 | 0 | +0.1% | -61.557 | -27722.3 | -21162.3 | 711 | rly_ret_out[179]
    [place] done in 1190 s

The report stage gave WNS -66.5 ps, TNS -23.2 ns, hold -2.1 ps at the fast corner, 101,087
cells and 55.9% utilization, with 267 pins over the slew limit.

Diagnosis
---------

- The pins over the slew limit fell from 420 to 267. Most of those left are inputs of buffers
  that global placement kept (``place*``), whose drivers setup repair had sized up.
- The worst paths are still the relay feedthroughs (``rly_ret_out``, ``rly_rep_out``), 4.5 ps
  beyond the placement goal of -62 ps. Their buffers are those of the repairs inside global
  placement, placed at uneven spacing along the 300 um of each path, and setup repair could
  not rebuffer a chain of them.

Fix
---

After global placement, the buffers of each relay chain are taken out, so that slew repair
spaces new repeaters along the whole path and setup repair sizes them.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run 05
     - run 06
   * - WNS, TNS (ps)
     - -83.8, -18710
     - -66.5, -23176
   * - hold at the fast corner (ps)
     - +0.6
     - -2.1
   * - pins over the slew limit
     - 420
     - 267
   * - utilization
     - 55.8%
     - 55.9%
