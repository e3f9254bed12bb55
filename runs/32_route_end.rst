Run 32: the partition routed on to the router's end
===================================================

Run 32 takes the routed database of run 31 (9692bfd, three detailed passes, 10,948 router
markers) through the new stage ``scripts/flow/route_end.tcl`` and finishes it with the flow's
final stage::

    make route-end-simd SIMD_ROUTE_END_PASSES=24
    make final-simd SIMD_ROUTED=10_2_route_end SIMD_ROUTE_END_PASSES=24
    signoff run signoff/vrf_simd.toml -j 4 --out build/signoff/vrf_simd

Cause
-----

The routing stage stops the router after three passes. The router's first three passes rip up
and reroute every region, and its passes that repair only the regions around markers come after
them, so the stage stopped just before the cheap passes began. Calling ``detailed_route`` again
on the routed database does not help, since the router then starts its schedule from the first
pass and reroutes everything again. On a small routed design of the kit (the flow's own example,
routed clean) a second call left 4 markers where there had been none.

Fix
---

The new stage steps the router (``detailed_route -single_step_dr`` and ``drt::step_dr``). An
incremental pass (rip-up mode 3) keeps the wires, routes what is open and finds the markers.
Each later pass reroutes only the regions around markers (mode 0), with the worker grid shifted
by one gcell a pass and the marker cost raised every seven passes. The passes stop when no
marker is left, after the given count (64 by default, the router's own end), or when three
passes together gain less than 5%. The procedure lives in ``scripts/flow/route_steps.tcl``, and
the top has the same stage (``scripts/top/route_end.tcl``).

What the router said
--------------------

The marker counts are the router's own, from its report after each pass
(``reports/10_2_route_end_drc.rpt-N.rpt``)::

    route_end: every net of 10_route has wires
    route_end: incremental pass leaves 10541 markers
    route_end: pass 1 leaves 668 markers (1150 s)
    route_end: pass 2 leaves 92 markers (108 s)
    route_end: pass 3 leaves 63 markers (93 s)

.. list-table::
   :header-rows: 1

   * - pass
     - incremental
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
     - 12
     - 13
   * - markers
     - 10,541
     - 668
     - 92
     - 63
     - 63
     - 12
     - 12
     - 4
     - 4
     - 3
     - 3
     - 2
     - 2
     - 2

The stage ran from 08:56 to 09:51 on 8 threads, 18 minutes of it in the incremental pass and
19 in the first repair pass. It peaked at 46 GB, about the memory of the routing stage itself,
so it does not fit beside another router of this partition either. The stage's log was
overwritten when make started the stage again for a changed pass count, so its lines above were
copied before that, and the counts of passes 4 to 13 come from the per-pass reports. The two
markers left are metal spacing on M2 and M3 at the pins of ``u_bank0.u_sram_hi_west``.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - check
     - run 31
     - run 32
   * - router markers
     - 10,948
     - 2
   * - routing
     - 4 of 33 items pass
     - 5 of 7 items pass (2 metal spacing markers at the SRAM's pins)
   * - drc
     - 9 of 12 rule items fail (M4.S.2 98, M4.S.1 86)
     - passes on the 162 windows that the deck ran on
   * - lvs
     - 777 shorts
     - passes
   * - setup at SS
     - -221.3 ps, 258 endpoints
     - -221.2 ps, 265 endpoints
   * - output setup at SS
     - -137.9 ps
     - -137.9 ps
   * - hold at FF
     - -41.8 ps, 143 endpoints
     - -40.6 ps, 144 endpoints
   * - slew at SS
     - 5,450 pins
     - 5,467 pins
   * - port register skew at SS
     - 94.2 ps
     - 93.4 ps (``u_store.data_east[125]``)
   * - gatesim
     - 2 of 24 (top RTL before 399fabb)
     - 24 of 24

SIGNOFF FAIL with 22 checks passing. The drc and lvs checks fail only because their pending rows
no longer hold a miss. Open: routing, slack, clocks and electrical. The timing misses did not
move, so they do not come from detours around markers, and the slew misses are long nets that
the repair stage has to buffer. The lock check did not run, since the run was made in a second
checkout without the lock beside it.

Not done
--------

The top of this session (top run 25) was built on run 31's views before run 32 existed. Run 32
has the cells and placement of run 31, so its views differ from them only by the wires.
