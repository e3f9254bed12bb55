top_13: the top on the partition of run 12
==========================================

The partition of run 12 is 321.408 x 226.8 um, wider and lower than the 309.744 x 235.44 um of
run 10 on which top run 12 was placed. Top run 13 is the flow of top run 12, unchanged, on views
written from the partition's clock tree database of run 12. The floorplan script derived the new
outline from the abstract.

What the tools said
-------------------

::

    floorplan: die 691.686 x 481.680 um, ratio 1.436
    reports: func slow max worst slack -36.5 ps, total -380.9 ps
    reports: func fast min worst slack -37.1 ps, total -65584.3 ps
    reports: shift slow max worst slack 3398.8 ps, total 0.0 ps

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - top run 12
     - top run 13
   * - die
     - 663.498 x 498.96 um (1.33:1)
     - 691.686 x 481.680 um (1.44:1)
   * - setup WNS, TNS at the slow corner (ps)
     - +20.5, 0
     - -36.5, -380.9
   * - hold WNS at the fast corner (ps)
     - +0.3
     - -37.1
   * - cells, cell area
     - 52,077, 6,227 um2
     - 52,997, 6,279 um2

Worst paths
-----------

::

    Startpoint: u_issue1.op_mask[0]$_DFF_P_
    Endpoint: u_simd1 (rising edge-triggered flip-flop clocked by clk)
                                 -36.5   slack (VIOLATED)
    Startpoint: u_simd0 (rising edge-triggered flip-flop clocked by clk)
    Endpoint: u_issue0.iss_ret_done$_DFF_P_
                                 -37.1   slack (VIOLATED)

Setup stays within the placement goal. The issue group of ``u_simd1`` now crosses 12 um more of
``u_simd0``'s relay. The hold misses are between partition pins and top registers, with ideal
clocks at the top and a partition view that has no clock insertion, and are left to the top's
clock tree stage. The wider partition takes the die further from the planned 1.2:1. The picture
``runs/vrf_top_placed.png`` is this run.
