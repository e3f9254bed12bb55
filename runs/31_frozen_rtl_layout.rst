Run 31: the partition from the RTL changed under the freeze
============================================================

Run 31 builds the partition from an empty build folder at 9692bfd, the first layout of the RTL
changed under the freeze (the debug read registered in each bank, 17321df) and of the flow
changes since release 1.0 (rows cut under the blocked gaps, aaab972; scan stitched by clock
group, 0e55f8a; trunk buffers named apart from their nets, e484c22; routing on the flow's 8
threads, e70e76d). It ran ``make build/vrf_simd/10_global_route.odb`` and then ``make
final-simd``, with the flow's defaults (three detailed passes from the global route, no repair),
and the partition's full sign-off::

    signoff run signoff/vrf_simd.toml -j 6 --out build/signoff/vrf_simd

Synthesis to global route took 36 minutes, the detailed route 89 minutes (5,344 s on 8 threads,
peak 47.6 GB), and the final database, GDS and three views 7 minutes.

Global route
------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (af5da79)
     - run 31
   * - cells synthesized
     - 69,112
     - 68,181
   * - cells after the tree stage
     - 133,715
     - 127,113 (55% utilization)
   * - global route overflow
     - 1,544
     - 577 (443 of it on M6)
   * - worst setup and hold on the global route, scan free
     - -1,446.7 ps, -95.2 ps
     - -1,346.7 ps, -54.7 ps
   * - detailed route violations after each pass
     - 66,694, 17,874, 16,182
     - 55,850, 13,055, 10,948

The band of vertical overflow 70 to 80 um from the south edge (run 29) is gone; what is left
sits at the corners of the macros (``runs/31_congestion.png``, drawn as in run 27 from
``reports/10_congestion.rpt``; 72 gcells over by one track, 24 by two or three, 9 by four or
more). This run changes several things at once and does not tell which of them removed the
band. The last pass leaves mostly end-of-line keep-out on M2 (3,286) and M3 (1,025) and
metal spacing on M3 (1,834).

.. image:: 31_congestion.png
   :width: 60%

Sign-off
--------

SIGNOFF FAIL. The checks that pass: lock, size, structure, coverage, design, bench, placement,
grid, crossings, equiv, rtl, power, macros, parasitics, corners, ir, mutants, exceptions,
constrained and sdc. Open:

- gatesim: 2 of 24 runs pass. Every other run fails from the all-ones start, on both netlists,
  at an AXI read of SIMD 0's drop counters (``expected 00000000, actual ffffffff``). The fault
  is in the top's RTL of 13a3af0, which the partition's bench instantiates: the control
  domain's copy of the core reset missed the reset (record "RTL freeze", fixed in 399fabb). With
  that fix in the RTL and the partition's netlists of this run unchanged, ``signoff run
  signoff/vrf_simd.toml --only gatesim`` passes 24 of 24 runs (453 s).
- slack: setup -221.3 ps at SS, from the request register ``debug_lane[3]`` across the
  partition to the new bank register ``u_bank3.debug_data[3]`` (258 endpoints, -8.6 ns in all),
  the path that the RTL freeze record expected to be the longest debug path now; output setup
  -137.9 ps at SS, ``ret_data[489]`` to ``rly_ret_out[489]`` through the relay (180 endpoints;
  release 1.0: -329.3 ps); hold -0.9 ps at SS (1 endpoint), -16.9 ps at TT and -41.8 ps at FF
  (143 endpoints, ``res_data`` into the operand registers). The dbg_rdata miss of release 1.0
  (-213.1 ps) is gone.
- clocks: the port registers' mean clock arrival is 439.6 ps at SS (release 1.0: 345.0 ps; the
  tree stage's balance ended at 430.5 to 474.3 ps, release 1.0's at 404.6 to 451.1 ps); port
  register skew 94.2 ps at SS, 1 of 5,298 port registers over 62.5 ps
  (``u_store.data_east[125]``, 533.9 ps against a mean of 439.6 ps), and clock pin slew 278.5 ps
  at TT on the same register (5 of 12,786 pins over 60 ps).
- electrical: 5,450 pins over the 100 ps slew limit at SS, worst 564.7 ps at ``place105898/A``
  (release 1.0: 6,322, worst 728.1 ps); no repair runs after routing.
- drc: 9 of 12 rule items fail, among them M4.S.2 (98), M4.S.1 (86), M4.AUX.3 (78) and M5.S.2
  (32) (release 1.0: 10 of 13).
- lvs: 777 shorts (release 1.0: 1,256).
- routing: 4 of 33 items pass; among the failing rule items, 204 cut spacing table markers on
  V3 (many against VDD) and 130 on V4, 24 cut shorts on V2; release 1.0: 29 of 33 failed.
- record: cell area 16,784 um2, setup -221.3 ps, hold -41.8 ps and wire 2.761e6 um lie outside
  2% of the figures recorded from run 22; ``signoff run --record`` with the checks that give
  them records this run's figures in ``runs/signoff.csv``.

Sign-off's figures: 68,165 cells synthesized, die 78,270 um2, core 75,865 um2, cells 16,784 um2,
wire 2.761e6 um, power 133.28 mW (an estimate: the SRAM views are typical only), 67,116 timed
endpoints.

.. image:: 31_routed.png
   :width: 60%

The project's own checks on ``build/vrf_simd/final.odb``: SLVT 8.1% (10,281 of 127,113
cells), utilization 55.3% (``floorplan_figures.tcl``), and 475.4 um of clock wire above the
last buffer level off M5 and M6 on 150 nets (``clock_layers.tcl``; release 1.0: 520.0 um on 145).

Clock wire off its layers
-------------------------

The longest piece, 25.9 um of M4 on ``clknet_4_12__leaf_clk_west_free``, is three horizontal
runs at y = 180.4 to 180.8 um between the inputs of three balance buffers in one row
(``clkbal155748`` to ``clkbal155750``). The net's global route guides put it on M5 (93 boxes)
and M6 (33), with M1 to M4 only in the nine gcells of its pins, so the detailed router left the
guides to join neighbouring pins of one row on M4 rather than go up to M6 and down again. The
second longest, ``clknet_4_5__leaf_clk_east_gates``, is the same: 16.6 um of M4 at y = 8.5 um
between gate clones in one row. This is a reading of two nets; no change ran on it.
