Run 20: repair after detailed routing
=====================================

Run 20 takes the routed database of run 19 (three detailed passes, 14,562 router markers) through
the new repair stage ``scripts/flow/repair.tcl``. The stage extracts the routed wires, repairs
slew, hold in each mode and setup on the extracted parasitics, legalizes only the new and resized
cells, removes the wires of every net whose pins changed or moved, and routes those nets again
globally. The detailed routing of the changes is a stage of its own,
``scripts/flow/repair_route.tcl``, which has not run yet.

What the stage said
-------------------

``SIMD_BUILD=build/simd_r20 openroad -threads 4 scripts/flow/repair.tcl`` took 24 minutes with a
peak of 5.8 GB (``11_repair.log``). The figures before routing in detail are estimates: the
repaired nets are timed on their global route, and every other net on its extracted wires.

::

    repair: routed: setup -861.5 ps, hold -201.6 ps (func), -31.5 ps (shift), 5545 slew violations
    [INFO RSZ-0038] Inserted 4352 buffers in 3964 nets.
    repair: after slew repair: setup -755.9 ps, hold -201.6 ps (func), -37.3 ps (shift), 942 slew violations
    [INFO RSZ-0032] Inserted 5262 hold buffers.
    repair: after hold repair: setup -755.9 ps, hold -5.7 ps (func), 10.1 ps (shift), 942 slew violations
    [INFO RSZ-0051] Resized 838 instances: 95 up, 0 up match, 0 down, 743 VT
    repair: after setup repair: setup -645.6 ps, hold -32.7 ps (func), 10.1 ps (shift), 940 slew violations
    repair: 11020 new or resized cells
    repair: wires removed from 18992 nets

The first line equals the sign-off run's figures for run 19 (setup -861.5 ps, hold -201.6 ps,
5,545 pins), so the stage times the routed partition as sign-off does. The global route of the
17,739 changed nets, with three overflow passes, overflows by 40,491, most of it on M3 (20,394)
and M5 (13,795): the new buffers sit in the same channels whose overflow run 19 left.

The worst setup path of run 19 shows where the misses come from. From ``debug_lane`` to the
sequencer's ``dbg_rdata``, one two-pin net of 110 um between its pins is routed with 18.7 kOhm
in 401 segments, a detour on M2 and M3, and takes 713 ps of wire delay and 2.14 ns of slew.
Without it the path would meet its cycle with about 150 ps to spare. Most of the slew misses
are such nets, which the router left detoured around its markers.

Findings on the tools
---------------------

- ``extract_parasitics`` leaves every net unannotated in the timer of this OpenROAD release
  (``report_parasitic_annotation`` counts all 141,237 drivers as unannotated), so the stage
  writes the SPEF and reads it back for each corner. Without that, the same database read 0 slew
  violations and -54.5 ps of hold.
- ``global_route -start_incremental`` keeps the router's default of 50 overflow passes for every
  update that the resizer asks for. Over an overflowing global route each update then took most
  of an hour in the maze router on one core. This explains why the repair on the global route
  of run 19 showed no progress in 20 minutes. The stage gives it three passes.
- Pin swaps by the setup repair left the global route off the swapped pins (GRT-0703), so they
  are skipped. Placement estimates read after the SPEF stopped the resizer (EST-0104), so the
  changed nets are estimated from their global route.
- The detailed routing of the changes was started once in the repair session. With the timer,
  both corners' parasitics and the global router held, the session reached 39 GB resident and
  23 GB of swap at 20% of the router's first pass after 16 minutes, and was stopped. The router's
  first pass visits every region again, as on a fresh route, so the stage costs about as much as
  the routing stage. It now runs in a session of its own.

``repair_route.tcl`` first checks that every net has wires or a global route. On the database of
this run it passes; on the placed database of run 19 it stops with 125,262 nets that have
neither.

What is open
------------

The detailed routing of run 20 has not run, so there are no routed figures after repair. The
repair adds 9,614 buffers to channels that already overflow, so the partition's congestion
remains the first thing to solve.
