Top run 27: the stop mark on the AXI4-Lite outputs, on partition run 33
=======================================================================

Top run 27 builds the top from synthesis to its final database with the RTL of 26c1f31 on
partition run 33, whose RTL is unchanged. The change is in the top alone. The AXI4-Lite ready
and valid outputs are gated by a stop mark, the divider's stop register or its copy one edge
later, so that they are low from C(S+4) in the first reset after power-up too. The constraints
give the mark's paths to those five ports two ``clk`` cycles. 98e8ca7 later rewords a comment
of the slave and leaves its logic as built. The scripts are those of top run 26::

    make finish-top
    signoff run signoff/vrf_top.toml --only (every check but drc, lvs and record) -j 5 --record
    signoff run signoff/vrf_top.toml --only drc -j 9 --out build/signoff/vrf_top_drc

The fault
---------

The divider's stop chain and toggle register have no reset. Where the stop register powers up
set with the chain set behind it, ``ctl_clk`` has no rising edge from power-up to the restart
edge R+1, and the AXI4-Lite slave, which has a synchronous reset on ``ctl_clk``, keeps its
power-up outputs through the whole first reset. A read put on the port in C(R) then completed its
address handshake at edge R+1, where the slave is reset, and hung, or took a stale response at
R+1. The stop mark is set from edge S+3 in every reset and falls at edge R+1, where the control
domain takes its reset, so the outputs are low from C(S+3) up to the two ``ctl_clk`` cycles of
reset after the restart.

Three tests fail on the RTL of 943519f and pass on 26c1f31:

.. list-table::
   :header-rows: 1

   * - test
     - 943519f
     - 26c1f31
   * - bench, power-up check in every run and part ``axi_power_up`` (resets run from all ones,
       debug run and random runs from random registers)
     - 12 of 15 runs pass: outputs high in C(S+4), a read of ``ID`` in C(R) not answered in 200
       cycles, ``axi_rvalid`` with no read address accepted
     - 15 of 15, the read answered with OKAY and 0x56524601 in C(R+8)
   * - ``make check-four-state-rtl``, joint release of both resets after 8 cycles
     - five outputs unknown from C(5), 30 samples not 0, the read faulted
     - 0 of 45 samples not 0, the read answered in cycle 17
   * - ``make check-stop-mark``, 4,000 random power-ups with random resets and traffic
     - 1,475 cycles with an output high where it must be low
     - no failure; the mark's 19,154 changes all meet its two-cycle rule

The stop mark check was also seen to fail with the mark taken from the reset stages' hold (the
two-cycle rule, 3,427 changes) and from the stop register alone (292 cycles with outputs high).

Flow
----

Synthesis to global route took 25 minutes on four threads beside the partition's sign-off and
the benches, and the two detailed passes 53 minutes on 12 threads (peak 28.5 GB), against 39 in
top run 26 with nothing beside them.

.. list-table::
   :header-rows: 1

   * - figure
     - top run 26
     - top run 27
   * - cells synthesized
     - 19,838
     - 19,835
   * - global route overflow
     - 19,422
     - 19,464
   * - global route setup, hold
     - -271.3 ps, -359.7 ps
     - -282.9 ps, -338.2 ps
   * - tree stage: ``clk`` at the top's and the partitions' registers, skew
     - 759.7 ps, 737.7 ps, 50.1 ps
     - 759.4 ps, 737.6 ps, 54.1 ps
   * - tree stage: ``ctl_clk`` insertion, toggle register
     - 652.1 ps, 408.6 ps
     - 645.5 ps, 407.6 ps
   * - detailed route violations after each pass
     - 118,316, 97,429
     - 119,287, 95,051

The project's checks on the final database: SLVT 0.4% (294 of 71,468 cells), channels 7.920
and 7.944 um, 161.3 um of trunk clock wire off M6 and M7 on 21 nets (60.8 um on
``clk_trunk_2``, 32.7 um on ``clk_divider``; top run 26: 139.7 um on 27 nets). Scan shift
passes through all 172 chains from the top ports. The four-state check on the netlists of run 33
and top run 27 finds none of 40 control outputs unknown, takes 32 of 32 store quarters, and
answers the read after the joint release.

Flat timing
-----------

``scripts/check/flat_timing.sh`` with both netlists and every net annotated: 45 of 64 items
pass.

.. list-table::
   :header-rows: 1

   * - figure
     - top run 26
     - top run 27
   * - setup at SS, mode func
     - -341.6 ps
     - -274.8 ps
   * - hold at SS and FF, mode func
     - -160.6 ps, -109.2 ps
     - -113.8 ps, -107.9 ps
   * - hold at SS and FF, mode shift
     - -221.8 ps, -164.3 ps
     - -215.9 ps, -159.3 ps
   * - ``clk`` insertion at SS (mean), skew
     - 893.8 ps (781.9), 144.3 ps
     - 884.6 ps (771.4), 145.9 ps
   * - ``ctl_clk`` insertion at SS, skew
     - 753.2 ps, 8.8 ps
     - 729.1 ps, 5.5 ps

Sign-off
--------

The partition's sign-off was run again on run 33's unchanged layout, with the bench's runs now
the same as the top's (``axi_power_up``, and starts from random and all-ones registers). It ends
as before: SIGNOFF OPEN with 24 checks passing, DRC, LVS and the gate-level bench (24 of 24)
among them, and the same figures.

The top's sign-off, every check but drc, lvs and record: SIGNOFF PARTIAL with 21 checks passing,
open on routing, ir, slack, clocks, electrical and levels, each listed in ``signoff/pending``::

    PASS  bench        15 of 15 items passed, 238 s
    OPEN  electrical   7 of 13 items passed, 352 s
    OPEN  slack        26 of 36 items passed, 353 s
    PASS  gatesim      24 of 24 items passed, 392 s
    OPEN  ir           0 of 2 items passed, 678 s
    OPEN  routing      4 of 41 items passed, 1773 s
    PASS  exceptions   3 of 3 items passed, 1811 s
    OPEN  clocks       10 of 13 items passed, 1811 s
    PASS  mutants      2 of 2 items passed, 1923 s
    OPEN  levels       0 of 1 items passed, 0 s
    SIGNOFF PARTIAL vrf_top (not signed off): 21 passed; open: routing, ir, slack, clocks,
    electrical, levels; not applicable: frozen, antenna, rebuilt, faults, record; not run: drc, lvs

A first run of the same checks overlapped the partition's sign-off, which empties its folder as
it starts, so it read the partitions' power as zero (36.0 mW in all) and found the top's drop at
1.14% and 1.01%. It is not counted. The run above started after the partition's had ended.

.. list-table::
   :header-rows: 1

   * - figure
     - top run 26
     - top run 27
   * - setup at SS
     - -341.6 ps (2,542 endpoints, u_link.held_row[0] to u_link.bus_reg[7])
     - -314.3 ps (2,403 endpoints, u_simd2/st_data[173] to u_link.mem_st_data[173])
   * - hold at SS and FF, mode func; at SS, mode shift
     - -160.6, -109.3; -221.8 ps
     - -113.8, -107.9; -215.9 ps
   * - slew pins over 100 ps at SS
     - 865, worst 210.8 ps
     - 845, worst 207.1 ps
   * - clock pin slew at TT; port register skew at SS
     - 106.5 ps (8 pins); within 62.5 ps
     - 166.4 ps (19 pins, u_link.lds_ret_ready); 63.2 ps (1 register, u_issue0.op_nsrc[1])
   * - static IR drop, VDD and VSS
     - 1.79%, 2.09%
     - 1.79%, 2.09%
   * - gate-level bench, mutants
     - 24 of 24, 100% (control 95.0%, survivor 99)
     - 24 of 24, 96.7% (control 95.0%, survivors 15 and 98)
   * - exceptions
     - 3, no endpoint excepted
     - 5 with the stop mark's two multicycle lines, 10 excepted endpoints

The sign-off figures were written to ``runs/signoff.csv`` by the same run (``--record``). The
hold misses at the top's worst endpoints lie on scan inputs fed from the control domain, and
no repair runs after the top's detailed route.

DRC and LVS
-----------

``signoff run --only drc`` took 66 minutes on nine threads: 18 of 21 items fail, with 10,161
markers in the 759 of 3,795 windows that the deck ran on (M4.S.2 2,980, M5.S.2 1,804,
V4.S.1-2-3 1,187, M4.AUX.3 982, M4.S.1 866). Read from the deck's window reports, about 93% of
them lie east of x = 626 um, in the east strip around the link stage (top run 20: 19 of 22
items, 10,898 markers).

``signoff run --only lvs``, tried again under an 80 GiB address-space limit, stopped after 28
minutes with a MemoryError for a boolean array over 18,033,060 traced shapes, as on top runs 17,
20 and 24. Its pending row stays a ``tool:`` row.

Not done
--------

The hand-off views were not written again for top run 27. No repair runs after the top's
detailed route.
