Run 10: relay budgets re-derived
================================

Runs 04 to 09 failed placement timing only on relay outputs. The relays were budgeted 300 ps
from pin to pin, while a buffered feedthrough across the 310 um partition takes about 370 ps at
the slow corner under the platform's wire estimate. The partner's side of every relay path
starts or ends at a register next to its pin, and its budgets left it 650 to 740 ps for that.
The partition budgets now give each relay at least 400 ps and take the 100 ps from the partner's
side (the plan, "Partition port budgets"). Scripts and RTL are those of run 09.

What the tools said
-------------------

::

    [INFO RSZ-0038] Inserted 7985 buffers in 3875 nets.
    worst slack max -46.01
        final |    7636 |     335 |        0 |      0 |     0 |    +0.0% |    0.047 |    -6560.0 | ...
    Design area 39354 um^2 56% utilization.
    [place] done in 1096 s
    check_floorplan: all checks passed

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run 09
     - run 10
   * - WNS, TNS at the slow corner (ps)
     - -66.5, -23176
     - -4.9, -88.6
   * - hold WNS at the fast corner (ps)
     - -2.1
     - -8.7 (SRAM write data, left to the clock tree stage)
   * - cells (taps excluded), buffers
     - 101,087, 50,556
     - 102,758, 52,227
   * - utilization
     - 55.9%
     - 55.75%
   * - SLVT share of cells
     - 5.2%
     - 2.7%
   * - pins over the slew limit
     - 267
     - 228, of which 40 are the ``scan_out`` ports, still tied low until the chains are stitched

Worst paths
-----------

::

    rly_ret_out[306] (output)             970.00  974.94   -4.94 (VIOLATED)
    u_sequencer.dbg_rdata[19]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1174.48 1178.41   -3.93 (VIOLATED)

The return bus relay remains the limit, at 405 ps through. Timing is with ideal clocks and the
placement wire estimate. Global routing was not run in this run.
