Run 23: repair on the global route, with the legalizer's reach widened
=========================================================================

Run 23 runs the repair on the global route (``scripts/flow/global_repair.tcl``) again on the
global route of run 22, with the two faults that stopped it in run 22 fixed: setup repair no
longer removes buffers, and the legalizer of the changed cells may move them up to 60 sites
across and 30 rows up or down. Nothing before the stage changed, so it starts from the same
``10_global_route.odb`` (1,915 overflow).

What the stage said
-------------------

``make global-repair-simd`` (8 threads) took 6,079 s. The estimates are on the global route.

::

    repair: global route: setup -218.7 ps, hold -143.1 ps (func), -26.4 ps (shift), 2615 slew violations
    [INFO RSZ-0039] Resized 299 instances.
    [INFO RSZ-0038] Inserted 3621 buffers in 2085 nets.
    repair: after slew repair: setup -188.8 ps, hold -143.1 ps (func), -26.4 ps (shift), 411 slew violations
    [INFO RSZ-0046] Found 3689 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 4412 hold buffers.
    repair: after hold repair: setup -188.8 ps, hold 10.0 ps (func), 10.0 ps (shift), 426 slew violations
    [INFO RSZ-0094] Found 366 endpoints with setup violations.
    [INFO RSZ-0040] Inserted 11 buffers.
    [INFO RSZ-0051] Resized 1590 instances: 126 up, 0 up match, 0 down, 1464 VT
    [WARNING RSZ-0062] Unable to repair all setup violations.
    repair: after setup repair: setup -97.7 ps, hold -28.4 ps (func), 10.0 ps (shift), 426 slew violations
    repair: 9519 new or resized cells
    repair: rerouted: setup -103.1 ps, hold -28.9 ps (func), 10.0 ps (shift), 497 slew violations
    [global_repair] done in 6079 s

Every changed cell found a place, so the stage wrote ``10_1_global_repair.odb``. Setup repair
without buffer removal halved the setup miss, where in run 22 the removal had taken it to
-1,024.2 ps.

Diagnosis
---------

Setup repair reached its figure mostly by swapping 1,464 cells to a faster flavour. It does not
look at hold, and the faster cells took the func hold slack from +10.0 to -28.4 ps. The repair
after routing did the same on run 22 (+10 to -44.1 ps). Both stages now end with a second
hold repair in each mode (``repair_hold`` in ``scripts/flow/repair_common.tcl``), which run 24
tries on the same global route.

The congestion report that closes the stage covers only the nets that it routed again, so its
zero overflow does not say that the global route as a whole is clean. The stage spent most of
its time in hold repair, where every hold buffer brings the global route up to date.

Run 24: a second hold repair
----------------------------

Run 24 is the same stage with the second hold repair of ``repair_hold`` (dd60b57), on the same
global route, in 6,398 s. Every step up to setup repair repeats run 23's figures exactly.

::

    repair: after setup repair: setup -97.7 ps, hold -28.4 ps (func), 10.0 ps (shift), 426 slew violations
    [INFO RSZ-0046] Found 120 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 38 hold buffers.
    repair: after the second hold repair: setup -97.7 ps, hold 10.0 ps (func), 10.0 ps (shift), 426 slew violations
    repair: 9557 new or resized cells
    repair: rerouted: setup -172.2 ps, hold 9.6 ps (func), 10.0 ps (shift), 497 slew violations

The 38 buffers clear hold in both modes and leave setup where it was. After legalization and
the incremental global route, setup reads -172.2 ps, 69 ps worse than run 23 on the same
repairs but 38 buffers, so legalization and the incremental global route of the changed cells,
not the repair itself, moved the worst path by that much. The path itself was not examined,
and the figure that counts comes after detailed routing.

Not run
-------

Neither repaired database has been routed in detail. On this machine the router takes about
45 GB on the partition whatever its thread count, so it cannot run beside a sign-off run of the
top.
