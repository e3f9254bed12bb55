Run 22: run 21 rebuilt and routed in detail, and a repair on the global route
==============================================================================

Run 22 rebuilds the partition from an empty build folder with the scripts of run 21 (the gaps
over the middle macro columns blocked, M5's global-route reserve at 0.05), adds a slew, hold and
setup repair on the global route (``scripts/flow/global_repair.tcl``), and routes the global
route in detail. The repair on the global route ran beside the detailed route and failed at its
end, so the detailed route took the global route without it::

    make route-simd SIMD_ROUTE_PASSES=2 SIMD_ROUTE_FROM=10_global_route
    make final-simd SIMD_ROUTED=10_route SIMD_ROUTE_PASSES=2 SIMD_ROUTE_FROM=10_global_route

Two detailed passes were run in place of three, so that the stage ended within the session.

Rebuild
-------

Every stage up to global route repeated run 21's figures (``build/vrf_simd/logs``): the tree
stage ended at 57% utilization with setup -26.5 ps and hold -56.5 ps, and the global route at
1,915 overflow after ten passes (M2 37, M3 474, M4 51, M5 638, M6 715). With ``scan_en`` and
``test_mode`` held as in mode func, the global route's estimates give setup -218.7 ps, hold
-143.1 ps (func) and -26.4 ps (shift), and 2,615 slew violations. Stage times on 8 threads:
placement 17 minutes, tree 24, global route 52.

Repair on the global route
--------------------------

``10_1_global_repair.log``, on 8 threads, beside the top's run and then beside the detailed
route, from 12:20 to 14:11 (times from the log's progress as it was read, and its file date):

.. list-table::
   :header-rows: 1

   * - step
     - changes
     - time
     - setup, hold (func), hold (shift), slews after it
   * - slew repair
     - 3,621 buffers in 2,085 nets, 299 resized
     - about 30 min
     - -188.8 ps, -143.1 ps, -26.4 ps, 411
   * - hold repair, both modes
     - 4,412 buffers, 96 resized
     - about 70 min
     - -188.8 ps, +10.0 ps, +10.0 ps, 426
   * - setup repair
     - 1,282 resized (1,100 VT swaps), 365 buffers removed, 26 inserted
     - about 10 min
     - -1,024.2 ps, -42.1 ps, +6.0 ps, 962

Each buffer that the resizer adds brings the global route of its nets up to date, and every
such update runs the router's overflow check over the whole grid (seen in a stack sample of the
running process), so the hold repair took over an hour. The setup repair removed 365 repeaters
of long wires and made setup five times worse, since the changed nets' routes are brought up to
date only after the move has been judged. The legalizer then found no place for 198 repair
buffers within its default reach (DPL-0036), and the stage stopped without a database.

Both faults are fixed in ``scripts/flow/repair_common.tcl`` for the next run: setup repair skips
buffer removal, and the legalizer of both repair stages gets the placement's reach of 60 by 30
um. The repair on the global route has not run again with them.

Detailed route
--------------

``10_route.log``, 14 threads:

::

    pass 1   70,580 violations after 41 min 55 s, peak 47.7 GB (run 18: 84,825 in 48 min)
    pass 2   19,577 violations after 1 h 32 min in all (run 19: 14,562 after three passes)

The stage ran beside the repair on the global route for its first 46 minutes, and up to 10.7 GB
of swap were in use during the second pass. The markers by kind and layer
(``reports/10_route_drc.rpt``):

::

    4,627 end-of-line keep-out M2     3,195 spacing M3     1,973 end-of-line keep-out M3
    1,404 end-of-line keep-out M4     1,225 short M2       1,138 short M3
    1,074 end-of-line spacing M2        635 end-of-line spacing M3   508 short M4
      441 cut spacing V3                432 end-of-line keep-out M5  388 spacing M2

By place, with the macro columns at x 13.8 to 47.1, 117.9 to 184.4 (the two middle columns)
and 255.3 to 288.6 um:

.. list-table::
   :header-rows: 1

   * - region
     - markers
   * - channel B (x 184.4 to 255.3 um)
     - 8,612, of them 3,213 in bank row 2 and 2,114 in row 3
   * - channel A (x 47.1 to 117.9 um)
     - 7,651, of them 3,225 in bank row 2
   * - west strip and first column
     - 1,510
   * - middle macro columns
     - 943
   * - last column and east strip
     - 861

The channels hold 83% of the markers, a third of them in bank row 2, where the channels' global
route overflow was left. The middle columns, whose gaps are blocked, hold 943.

Final database and own checks
-----------------------------

``make final-simd`` with the settings above wrote the final database, GDS, abstract and the
three timing views (one corner a session) in 12 minutes. On the final database:

::

    make check-figures      140,298 cells, 9,543 SLVT (6.8%, limit 35%); utilization 56.7%
    make check-clock-layers 833.4 um of 170 upper clock nets off M5 and M6 (786.1 um on M4,
                            up to 36.2 um a net), FAIL; run 16: 6,620 um on 157 nets

Both were run as their recipes give them, on ``build/vrf_simd/final.odb``, since make's own
targets would first rebuild the repair stages that run 22 skipped.

Sign-off of run 22, in part
---------------------------

``signoff run signoff/vrf_simd.toml --only slack,clocks,electrical`` and ``--only lvs``, each
with its own ``--out``, on the final database, GDS and views above. No repair ran on this
database, so these are the routed figures before any repair:

::

    fail setup/func/SS: -0.29523 ns, u_sequencer.phase[0] to u_sequencer.dbg_rdata[6];
         427 of 29568 endpoints miss, by 14.03 ns in all
    fail output_setup/func/SS: -0.20297 ns, rly_iss_in[4] to rly_iss_out[4]; 211 of 3474 endpoints miss
    fail hold/func/SS: -0.10274 ns, u_bank2.take_wdata[3] to u_bank2.write_west[105]; 493 endpoints miss
    fail hold/func/FF: -0.12878 ns, u_bank1.g_row[0].g_slot[0].east[195] to u_bank1.write_east[132]/SI;
         2507 endpoints miss
    fail slew/func/SS: 5954 pins over; worst u_return.g_chain[1].u_chain/place123174/A 0.8626 ns
    fail shorts: 1536 shorts: VDD to VSS to _00280_ to _00384_, net161935 to opd_src2[416], ...

Against run 19 (three passes over 6,402 overflow), setup is 566 ps better (-295.2 against
-861.5 ps), output setup 370 ps better, hold 72 ps better at FF, and the worst slew falls from
2.14 ns to 863 ps, while the count of slew misses rises from 5,545 to 5,954 and the shorts from
1,102 to 1,536 with one detailed pass fewer. The worst setup path is the sequencer's debug read
multiplexer, whose ``OA211x2`` takes 337 ps to drive its long net.

Repair after routing
--------------------

``make build/vrf_simd/11_repair.odb`` with the settings above ran the repair after routing on
run 22's routed database, with the fixes of f659ad1 (no buffer removal, the placement's reach).
Its extracted figures before repair equal the sign-off run's (setup -295.2 ps, hold -128.8 ps,
5,959 slews against 5,954). From ``11_repair.log``, estimates on extracted wires and the global
route of the changed nets:

::

    repair: routed: setup -295.2 ps, hold -128.8 ps (func), -27.2 ps (shift), 5959 slew violations
    repair: after slew repair: setup -155.8 ps, hold -128.8 ps (func), -27.2 ps (shift), 887 slew violations
    repair: after hold repair: setup -155.8 ps, hold 10.0 ps (func), 10.0 ps (shift), 887 slew violations
    repair: after setup repair: setup -75.3 ps, hold -44.1 ps (func), 10.0 ps (shift), 885 slew violations
    repair: 12700 new or resized cells
    repair: wires removed from 21870 nets

The slew repair inserted 4,729 buffers in 4,545 nets and resized 856 cells, the hold repair
inserted 6,026 buffers, and the setup repair resized 1,345 cells (1,158 of them VT swaps). Setup
repair after hold repair gives back 54 ps of hold in mode func. The stage took 1,184 s and
wrote ``11_repair.odb``, whose incremental global route of the changed nets reports 48,665
overflow (run 20 on run 19: 40,491); its changes have not been routed in detail (``make repair-simd``,
about as long as the routing stage).

What is open
------------

- The repair on the global route has not run again with its fixes, and its hold repair alone
  takes about 70 minutes, one incremental route update per buffer.
- The changes of the repair after routing are not routed in detail, and the hold that its setup
  repair gives back (-44.1 ps) needs another hold round.
- The 1,915 overflow and 16,263 markers in the channels remain, a third of them in bank row 2.
- The clock check of the partial sign-off run had not ended; the full run below gives it.

DRC
---

``signoff run signoff/vrf_simd.toml --only drc`` (its own ``--out``, 49 minutes) on the GDS of
run 22: 11 of 14 rule items fail in the 162 of 806 windows that the deck ran on:

::

    M4.S.1 214   M4.S.2 206   M4.AUX.3 176   V4.S.1-2-3 78   M5.S.2 74   V5.S.1-2-3 24
    V3.S.2 11    M6.S.2 4     V3.S.1 4       M3.W.1 2        M5.AUX.3 2

Run 19, with a third detailed pass, failed the same number of items with fewer markers (M4.S.2
148, M4.S.1 130, M4.AUX.3 102).

Full sign-off run
-----------------

``signoff run signoff/vrf_simd.toml -j 4 --record`` ran every check on the final database and
GDS of run 22 in 8,662 s, beside the detailed route of top run 20. It wrote
``runs/signoff.csv``, the figures that the record check of later runs compares against.

::

    PASS  lock, design, size, structure, placement, equiv, grid, coverage, bench, rtl, macros,
          crossings, power, parasitics, corners, ir, gatesim, exceptions, constrained, sdc, mutants
    OPEN  lvs          fail shorts: 1536 shorts: VDD to VSS to _00280_ to _00384_, ...
    OPEN  electrical   fail slew/func/SS: 5954 pins over; worst u_return.g_chain[1].u_chain/place123174/A 0.8626 ns
    OPEN  slack        fail setup/func/SS: -0.29523 ns; 427 of 29568 endpoints miss
                       fail hold/func/FF: -0.12878 ns; 2507 of 29568 endpoints miss
    OPEN  clocks       fail port_skew/func/SS/clk: 0.15431 ns (at most 0.0625), u_bank1.write_east[156]/CLK
                       at 0.6806, mean 0.5263; 137 of 5301 port registers over
                       fail slew/func/TT: 291.16 ps (at most 60); 6 of 12654 pins over
    OPEN  routing      4 of 35 items passed: 0 of 146454 signal nets open; 2860 shorts
    OPEN  drc          3 of 14 items passed (the 11 rule items above, in 162 of 806 windows)
    SIGNOFF OPEN vrf_simd (not signed off): 21 passed; open: routing, drc, lvs, slack, clocks,
          electrical; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The IR drop is 0.50% (3.5 mV), and the workload's power 133.8 mW, 77.6 mW of it in the SRAMs.
The clock check now finishes: the partition's registers are clocked 526.3 ps after its ``clk``
pin on average at the slow corner, against the 310 ps that its tree stage gave the top, and the
port registers spread over 154 ps. One mutant survives, as before: the store mask register
loaded whenever ``capture`` is stuck at 1.
