Run 08: plain buffer removal after global placement
===================================================

Run 08 tried to repeat run 07 on purpose: a plain ``remove_buffers`` after global placement,
one buffer midway on each net that joined two ports, then port buffers and one slew repair.
It was stopped after the slew repair.

What the tools said
-------------------

::

    relay feedthroughs buffered: 1312
    [INFO RSZ-0034] Found 14878 slew violations.
    [INFO RSZ-0036] Found 1216 capacitance violations.
    [INFO RSZ-0038] Inserted 81920 buffers in 14859 nets.
    Design area 41700 um^2 59% utilization.

Diagnosis
---------

The plain removal left far more nets to repair than the removal of run 07 (14,859 against
3,862), and the slew repair grew the partition to 59%, beyond the 56% that the floorplan is
sized for. What ``remove_buffers`` took out in run 07 is not known in detail, so its result
could not be repeated in the time available.

Decision
--------

The flow keeps the placement of run 06: the buffers of the repairs inside global placement
stay, the ports are buffered after global placement, and setup repair keeps the buffers of
slew repair. Rebuffering the relay chains, which gained 30 ps in run 07, is left for the next
pass over the flow, with the removal restricted to the relay chains by odb rather than by
``remove_buffers``.
