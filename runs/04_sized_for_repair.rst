Run 04: core sized for placement repair
=======================================

The RTL now registers the debug request fields at the west edge. It synthesized to 58,183
cells (12,609 flops). With the repair allowance at 55% of the synthesized and scan cell area,
the floorplan gave a die of 309.744 x 235.44 um. The repairs inside global placement were kept,
every port had a buffer, and setup repair covered the worst 20% of the violating endpoints.

What the tools said
-------------------

::

    [INFO RSZ-0038] Inserted 17949 buffers in 8304 nets.
    [INFO RSZ-0038] Inserted 6863 buffers in 3884 nets.
    Design area 39326 um^2 56% utilization.
    [INFO RSZ-0094] Found 785 endpoints with setup violations.
       0* | 0   |   0 | 0 | 0 | 0 | +0.0% | -97.782 | -34738.4 | -28178.5 | 785 | rly_st_out[326]
    final | 126 | 911 | 0 | 0 | 0 | -0.1% | -48.378 | -27351.0 | -20791.0 | 773 | rly_ret_out[361]
    [place] done in 1583 s

The report stage gave WNS -53.2 ps and TNS -22.9 ns at the slow corner, hold +0.1 ps at the
fast corner, 98,739 cells (48,208 buffers) and 55.7% utilization. check_floorplan passed.

Diagnosis
---------

- The debug paths of run 02 are gone. Every path within 60 ps of the worst is a relay
  feedthrough (``rly_ret_out``, ``rly_rep_out``, ``rly_st_out``): the die is 22 um wider than
  in run 02, and the feedthroughs need about 350 ps for its width in the placement estimate.
- 700 pins still broke the 100 ps slew limit. Setup repair had taken out 126 buffers and no
  slew repair followed it.

Fix
---

- Setup repair covers every violating endpoint, in three passes.
- A second slew repair follows setup repair, before the last legalization.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - WNS, TNS (ps)
     - -53.2, -22919
   * - hold at the fast corner (ps)
     - +0.1
   * - cells, buffers
     - 98,739, 48,208
   * - utilization
     - 55.7%

The picture ``vrf_simd_placed.png`` beside this record shows this run's placement. It was
drawn by ``scripts/flow/snapshot.py`` from the report stage's boxes and scaled to 600 pixels.
