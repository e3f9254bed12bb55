Run 33: the partition with the mended RTL
=========================================

Run 33 lays the partition out again from an empty build folder with the RTL of 37c76e6, which
mends a debug write lost to a partial load return (the banks flag a write of the held quarter's
row, and the return port reads its old row again) and a stale bypass select after a core reset
(``plan_bypass`` cleared in the sequencer's reset). The top's two mends (the control domain reset
before ``ctl_clk`` stops, and the store arbiter's unsigned index) are in top run 26. The flow is
the default one, with the route stages on 12 threads (37c76e6)::

    make final-simd
    signoff run signoff/vrf_simd.toml -j 4 --record --out build/signoff/vrf_simd

Synthesis to global route took 41 minutes, the three detailed passes 65 minutes and their
continuation to the router's end 51 minutes, both on 12 threads with a peak of 47.8 GB, and the
final database, GDS and views 8 minutes.

Layout
------

.. list-table::
   :header-rows: 1

   * - figure
     - run 32 (RTL of 9692bfd)
     - run 33 (RTL of 37c76e6)
   * - cells synthesized
     - 68,181
     - 67,668
   * - cells after the tree stage
     - 127,113 (55% utilization)
     - 125,125 (55% utilization)
   * - global route overflow
     - 577
     - 473
   * - worst setup and hold on the global route, scan free
     - -1,346.7 ps, -54.7 ps
     - -1,341.3 ps, -74.6 ps
   * - detailed route violations after each pass
     - 55,850, 13,055, 10,948
     - 56,213, 13,449, 10,696
   * - markers of the continuation, after the incremental pass and each later pass
     - 10,541, 668, 92, 63, 63, 12, 12, 4, 4, 3, 3, 2, 2, 2
     - 10,294, 630, 192, 115, 72, 72, 14, 13, 11, 11, 7, 7, 5, 5, 5, 5

The continuation stopped after pass 15, when three passes had taken the markers only from 5 to
5. The five sit at the pins of ``u_bank0.u_sram_hi_west`` and ``u_bank3.u_sram_hi_west`` (M2,
M3 and M4 spacing and one M4 end-of-line spacing), where run 32 left its two.

Sign-off
--------

SIGNOFF OPEN with 24 checks passing, open on routing, slack, clocks and electrical, all of
them listed in ``signoff/pending``::

    PASS  lvs          7 of 7 items passed, 424 s
    PASS  bench        15 of 15 items passed, 824 s
    OPEN  electrical   7 of 13 items passed, 1149 s
    OPEN  slack        26 of 36 items passed, 1150 s
    PASS  ir           2 of 2 items passed, 1487 s
    OPEN  clocks       5 of 10 items passed, 2787 s
    PASS  gatesim      24 of 24 items passed, 2961 s
    OPEN  routing      5 of 9 items passed, 3045 s
    PASS  mutants      2 of 2 items passed, 3367 s
    PASS  drc          3 of 3 items passed, 3854 s
    SIGNOFF OPEN vrf_simd (not signed off): 24 passed; open: routing, slack, clocks, electrical

.. list-table::
   :header-rows: 1

   * - figure
     - run 32
     - run 33
   * - setup at SS
     - -221.2 ps (265 endpoints, debug_lane to the banks' debug registers)
     - -164.1 ps (289 endpoints, the sequencer's phase register to the banks' debug registers)
   * - output setup at SS
     - -137.9 ps (178 endpoints, return relay)
     - -212.0 ps (184 endpoints, store relay, rly_st_in[173] to rly_st_out[173])
   * - hold at SS, TT, FF
     - -0.6, -16.8, -40.6 ps
     - -54.5, -61.5, -86.9 ps (329 endpoints at FF, the write register into the SRAM data
       inputs)
   * - slew pins over 100 ps at SS
     - 5,467
     - 5,540, worst 564.6 ps in an operand select chain stage
   * - port register skew, clock pin slew
     - 93.4 ps, 278.3 ps
     - 100.7 ps (4 registers, u_operand.opd_src2[415]), 75.6 ps (4 pins)
   * - DRC, LVS, gate-level bench
     - pass, pass, 24 of 24
     - pass, pass, 24 of 24
   * - coverage, mutants
     - 100%, 100%; 96.7% (survivor 23)
     - 100%, 100%; 96.7% (survivor 23, the store mask register)
   * - power, static IR
     - 133.3 mW, pass
     - 132.1 mW, pass

The figures were recorded in ``runs/signoff.csv`` by the same run (``--record``). The bench's
new figure, ``bench_partial_op_interval_cycles``, is 8: partial writes of up to two sources
take two windows with one staging row, a listed miss. The timing differences against run 32
come from a new placement of a changed netlist, not from the mends, which add three reset
flip-flops and a 7-bit compare in each bank.

Not done
--------

No repair ran after routing (``make repair-simd`` has still not run), so the slew, hold and
port register figures are those of the routed database. The flat timing, clock layer and
figure checks run with the top (top run 26).
