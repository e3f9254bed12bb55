Run 02: first placement of the RTL
==================================

The RTL synthesized to 57,619 cells (12,562 flops, 36 clock gates, 14.6% SLVT) with 8,146 um2
of cells by LEF outline. With a repair allowance of a quarter of the cell area, the floorplan
gave a die of 288.144 x 235.44 um. Setup repair was limited to the worst endpoint.

What the tools said
-------------------

::

    [INFO GPL-1013] Total timing-driven delta area: 8727.26 (+79.40%)
    [INFO GPL-1014] Final placement area: 15527.36 (+41.26%)
    [INFO RSZ-0038] Inserted 8593 buffers in 4592 nets.
    Design area 39305 um^2 60% utilization.
       0* | 0 |   0 | 0 | 0 | 0 | +0.0% | -172.283 | -39710.9 | -34334.1 | 958 | u_sequencer.dbg_rdata\[24\]$_DFFE_PP_/D
    final | 0 | 989 | 0 | 0 | 0 | +0.0% | -113.001 | -35023.7 | -28893.1 | 937 | u_sequencer.dbg_rdata\[24\]$_DFFE_PP_/D
    [place] done in 1571 s

The report stage gave WNS -114.3 ps, TNS -30.7 ns, hold -3.3 ps at the fast corner, 98,004
cells of which 47,917 buffers, and 59.9% utilization. 461 pins broke the 100 ps slew limit,
nearly all of them output ports of the relays and the store port.

Diagnosis
---------

- ``dbg_lane`` to ``u_sequencer.dbg_rdata`` (-114 ps) and ``dbg_wdata`` to the banks' write
  registers (-61 ps) start at debug ports that the RTL uses without a register. They cross the
  die through some twenty buffers. This is an RTL matter and is written up for the designer.
- The relay feedthroughs ``ret_*`` to ``rly_ret_out`` missed by up to 69 ps: their budget
  charged the 40 ps clock uncertainty to the feedthrough, which left it 260 ps, not 300.
- The output ports had no port buffer, so the last buffer of a relay stood as far as 220 um
  from its pin, with a slew of 390 ps at the pin.
- Buffers kept from the repairs inside global placement, made at high overflow, were left far
  from their loads, and the cell area grew by 57% over the synthesized and scan area.

Fix
---

- The relay output delays are 40 ps lower, so each relay keeps 300 ps after the uncertainty.
- Every port gets a buffer before global placement.
- The repairs inside global placement only weigh the nets; one repair follows the placement.
- Setup repair covers the worst 20% of the violating endpoints.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - WNS, TNS (ps)
     - -114.3, -30703
   * - hold at the fast corner (ps)
     - -3.3
   * - cells, buffers
     - 98,004, 47,917
   * - utilization
     - 59.9%
