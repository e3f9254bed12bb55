Run 13: routing channels between the macro rows (stopped)
==========================================================

Run 13 tried the fix that run 12's congestion report points to: a 10.8 um routing channel
between each two macro rows, so that wires from the channels to the edges and the relay groups
can cross the outer macro columns on every layer rather than on M6 alone. The chains were to be
stitched with the flops of each clock gate kept together, so that scan links meet the skew
between gated branches only at group boundaries.

What the tools said
-------------------

::

    die 281.664 x 259.200 um, core 277.344 x 254.880 um, utilization 56.0%
    north pins 2052, pitch 0.134 um
    [INFO GPL-0042] Number of overflowed tiles: 99509 (44.37%)
    [INFO GPL-0106] Timing-driven: worst slack -1.9855124e-09
    worst slack max -2009.66
    [INFO RSZ-0094] Found 9327 endpoints with setup violations.

A trial of the grouped stitching on run 12's placement gave 37 clock groups, but 105,298 um of
scan wire between flops against 33,786 um, with 767 links over 20 um and the longest 404 um.

Outcome
-------

The run was stopped in setup repair to free the machine for the detailed routing of run 12,
so neither its global route nor its clock tree was seen. The partition outline, 1.09:1, would
bring the top close to the planned 1.2:1. The change is not in the flow scripts.

The 2 ns miss was traced afterwards by repeating the timing-driven global placement of run 13
with slew repair, on the RTL of run 14. Every failing endpoint is a scan enable pin of the
operand register, reached from the ``scan_en`` port through its 12,654-load buffer tree:

::

    u_operand.opd_src1[510]$_DFF_P_/SE (SDFHx1_ASAP7_75t_L) 1158.68 3805.76 -2647.08 (VIOLATED)
    Startpoint: scan_en (input port clocked by clk)

The flow leaves ``scan_en`` free so that hold repair sees the shift paths, and so these are
shift-mode paths timed at the functional period, which mode ``func`` holds off by case
analysis. The miss is not a fault of the floorplan. The placement stage should time setup with
``scan_en`` held, as the top's placement already does, and keep it free for hold repair only.
