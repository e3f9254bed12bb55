Run 09: the flow as delivered
=============================

Run 09 is the flow of run 06, rebuilt from the scripts as they stand after runs 07 and 08. It
gave the same figures as run 06 to the last digit.

What the tools said
-------------------

::

    synthesized cells 8179.7 um2, 12609 flops (scan swap adds 919.2 um2), macros 24897.6 um2
    die 309.744 x 235.440 um, core 305.424 x 231.120 um, utilization 56.0%
    final | 7636 | 3528 | 1 | 0 | 0 | +0.1% | -61.557 | -27722.3 | -21162.3 | 711 | rly_ret_out[179]
    Design area 39476 um^2 56% utilization.
    check_floorplan: all checks passed
    SIGNOFF PARTIAL vrf_simd (not signed off): 5 passed

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - WNS, TNS at the slow corner (ps)
     - -66.5, -23176
   * - violating endpoints
     - 776, all relay outputs
   * - hold at the fast corner (ps)
     - -2.1 (SRAM write data)
   * - cells, buffers, scan flops
     - 101,087, 50,556, 12,609
   * - utilization
     - 55.9%
   * - pins over the slew limit
     - 267

Open points
-----------

- The relay feedthroughs miss the 300 ps that their budgets leave by up to 66 ps across the
  310 um die. Run 07 showed that rebuffering them after global placement brings the worst
  path to about -30 ps.
- 267 pins stay over the 100 ps slew limit, mostly inputs of buffers kept from global
  placement whose drivers setup repair sized up.
- Hold at the SRAM inputs is left to the clock tree stage.
- The congestion estimate (``global_route`` on M2 to M6, ten congestion iterations) ran for
  30 minutes without reaching its first report and was stopped, so no overflow figure exists.
