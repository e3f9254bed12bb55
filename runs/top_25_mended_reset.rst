Top run 25: the top with the mended control reset, on partition run 31
======================================================================

Top run 25 builds the top from synthesis to its final database at 7dcc94a, whose RTL carries
the mended control reset of 399fabb, on partition run 31 (9692bfd)::

    make finish-top

Synthesis to global route took 22 minutes on four threads. The two detailed passes ran from
09:04 to 11:20 (8,176 s), of which 47 minutes were spent stopped, while the partition's route
continuation (run 32) held the memory. Peak 24.8 GB.

Flow
----

.. list-table::
   :header-rows: 1

   * - figure
     - top run 24
     - top run 25
   * - global route overflow
     - 19,889
     - 19,196
   * - global route setup, hold
     - -308.0 ps, -329.2 ps
     - -235.8 ps, -373.4 ps
   * - tree stage: ``clk`` at the top's and the partitions' registers, skew
     - 740.1 ps, 715.6 ps, 59.3 ps
     - 768.4 ps, 729.2 ps, 61.0 ps
   * - tree stage: ``ctl_clk`` insertion, toggle register
     - 644.3 ps, 407.7 ps
     - 646.2 ps, 408.3 ps
   * - detailed route violations after each pass
     - 122,065, 97,460
     - 117,555, 94,789

Sign-off
--------

``signoff run signoff/vrf_top.toml`` with every check but drc, lvs and record, on four jobs:
SIGNOFF FAIL with 20 checks passing.

- gatesim passes 24 of 24 runs. The check fails only because its pending row no longer holds a
  miss, so the row is removed.
- ir fails: 1.84% on VDD at ``u_simd3`` and 2.05% on VSS at ``u_simd1`` against 1.3%. The run
  counts 569 mW where top run 24 counted 36 mW, since the timing views of run 31 carry the
  partitions' power and those of release 1.0 did not. The drop where the partitions take their
  current from the top's grid has not been mapped yet.
- slack: setup -305.9 ps at SS from ``u_simd2/st_tag[1]`` into the link stage (2,016 endpoints),
  hold -155.7 ps at SS, -130.2 ps at FF and -237.4 ps at SS in mode shift.
- electrical: 861 pins over the slew limit at SS. clocks: clock pin slew 131.4 ps at TT on
  ``u_link.lds_ret_ready`` (12 pins), the port register skew bound holds.
- routing: 4 of 42 items pass (896 cut shorts on V2 and 252 on V3, most in the east strip).

The project's checks on the final database: SLVT 0.4% (292 of 71,664 cells), channels 7.968
and 7.944 um, 322.0 um of trunk clock wire off M6 and M7 on 24 nets (186.8 um on
``clknet_2_0_0_clk_west_free``).

Flat timing
-----------

``scripts/check/flat_timing.sh`` with both netlists and every net annotated, with the divider's
toggle register now left out of the ``clk`` sinks (it feeds the bypass mux and so belongs to the
``ctl_clk`` tree; the check records it as the one register it leaves out):

.. list-table::
   :header-rows: 1

   * - figure
     - top run 24
     - top run 25
   * - setup at SS, mode func
     - -340.4 ps
     - -300.4 ps
   * - hold at SS and FF, mode func
     - -104.6 ps, -109.6 ps
     - -155.7 ps, -130.2 ps
   * - hold at SS and FF, mode shift
     - -200.8 ps, -155.0 ps
     - -237.4 ps, -179.0 ps
   * - ``clk`` insertion at SS (mean), skew
     - 929.7 ps (817.5), 375.1 ps with the toggle register
     - 889.3 ps (789.4), 130.4 ps without it
   * - ``ctl_clk`` insertion at SS, skew
     - 799.4 ps, 7.0 ps
     - 734.6 ps, 7.5 ps

45 of 64 items pass.

Hand-off
--------

``make handoff`` wrote and read back every view of partition run 31 and top run 25 with the
generated timing models (manifests at e8e7a82, the work tree holding only an edit of
``signoff/pending``). The models agree with their levels within 5 ps at every port and corner,
read with the grade's derates: the partition within 1.1 ps, the top within 1.1 ps, AXI4-Lite
ports included.

Routing to the router's end
---------------------------

The top's route continuation (``scripts/top/route_end.tcl``) was started on this run's routed
database on ten threads. Its incremental pass left 94,698 markers after 11 minutes, and after
23 minutes its first repair pass had reached 40% of its regions with 91,725 markers left, at
29 GB. It was stopped there, so it wrote no database. Unlike the partition's, the top's markers
do not fall once the rip-up passes end: they sit where the global route overflows, in the east
strip.

Not run
-------

drc (about two hours of eleven cores) and the LVS retry were not run on this top. The new
``control_root_feeders`` item of the flat timing check fails on a wrong root: with
``FLAT_CONTROL_ROOT`` set to the divider's ``ctl_phase`` register (mode func, slow corner), it
found four feeding registers and the script ended with status 1.
