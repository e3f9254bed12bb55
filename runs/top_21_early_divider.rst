top_21: the divider's toggle register clocked early
====================================================

Top run 21 builds the top from an empty build folder through its tree stage, twice: once with
the tree stage as it stood, and once with the divider's toggle register clocked early. The RTL
is that of 58fe8d8, with the divider's stop register. The partition is the routed
``final.odb`` of a clean checkout of af5da79 (three detailed passes, 16,182 violations left),
copied into a folder of its own::

    make build/vrf_top/4_cts.odb PARTITION_DIR=build/partition

The folder holds no SPEF and no views of the routed partition, so the top's views time it on
placement parasitics. Its registers are clocked 253.4 ps after its ``clk`` pin on average at
the slow corner (180.5 to 299.2 ps). The first run took 13 minutes from the views to the tree on
four threads. The second run redid the tree stage alone from the same placed database, in 4
minutes. If you run the same target after a change to the tree stage's script, make redoes
only that stage.

Cause
-----

The tree stage gave the toggle register a group of its own and brought that group to the mean
arrival of the partitions' registers, like every port register. The control registers follow
the toggle register by its clock-to-output, the ``INVx4``, the clock mux and the control tree,
about 236 ps in this run. Eight delay buffers held the toggle register at 540.2 ps, so
``ctl_clk`` reached the control registers at 776.2 ps, against the 700 ps target.

Since the stop register takes the reset ports, the toggle register reads only the stop register
and itself. It is no longer a port register, so the port register skew bound does not hold it
on the balanced tree.

Fix
---

The tree stage now delays the divider's group only until the latest control register is 650 ps
after the ``clk`` port at the slow corner. The 50 ps under the target are left for routing,
since the routed and extracted top of run 20 gave this insertion 55 ps more than the tree stage
it was built on (861.2 against 806.1 ps). In the first round the undelayed toggle register sat
at 323.8 ps and the control registers at 561.0 ps. Four ``BUFx4`` delay buffers went in, and
the second round took one out again, so three stand ahead of the group root. The control
registers end 8.6 ps under 650 ps, within half a delay buffer of about 27 ps. The stop register
stays on a leaf of the west strip's register tree, balanced with the port registers, at 548.5
ps in both runs. The tree stage's ``clk`` skew line now leaves the toggle register out, since
it is early by design.

From ``build/vrf_top/4_cts.log``, before::

    cts tree: clock divider        1 pins, arrival 540.2 to 540.2 ps, mean 540.2, spread 0.0
    cts: clk insertion 617.7 ps at the top registers, 543.5 ps at the partition registers, skew 102.0 ps across the levels
    cts: ctl_clk insertion 776.2 ps, skew 7.0 ps, toggle register at 540.2 ps

and after::

    cts: divider 91.7 ps from the target, +4 delay buffers
    cts: divider -17.4 ps from the target, -1 delay buffers
    cts: clk insertion 617.7 ps at the top registers, 543.5 ps at the partition registers, skew 102.0 ps across the levels
    cts: ctl_clk insertion 641.4 ps, skew 7.0 ps, toggle register at 405.0 ps

Results
-------

The clock figures are the latest rising arrivals at the slow corner, from placement parasitics
with the clock wires estimated on M6. The slack of the stage comes from the tree stage's own
session, which loads both corners and leaves the paths between ``clk`` and ``ctl_clk`` out of
hold.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - ``ctl_clk`` insertion, skew (ps)
     - 776.2, 7.0
     - 641.4, 7.0
   * - toggle register, stop register (ps)
     - 540.2, 548.5
     - 405.0, 548.5
   * - ``clk`` insertion at the top registers, skew across the levels (ps)
     - 617.7, 102.0
     - 617.7, 102.0
   * - hold buffers of the tree stage
     - 8,389
     - 8,398
   * - setup WNS, TNS after repair (ps)
     - -363.8, -8,470.5
     - -363.8, -8,470.5
   * - hold WNS after repair, crossings left out (ps)
     - 7.6
     - 7.6

The paths that the early toggle register moves were timed on both tree-stage databases in an
OpenROAD session of their own for each mode and corner. Each session loads one corner with the
clocked views, reads the mode's constraints with the tree built, and estimates placement
parasitics with the clock wires on M6, as the tree stage does. The session is not part of the
flow. The table gives the worst slack in ps in mode func.

.. list-table::
   :header-rows: 1

   * - paths
     - check
     - slow, before
     - slow, after
     - fast, before
     - fast, after
   * - stop register to toggle register
     - setup
     - 1,014.8
     - 899.2
     - 1,078.9
     - 1,011.7
   * - stop register to toggle register
     - hold
     - 59.3
     - 194.1
     - 42.5
     - 120.8
   * - toggle register to ``ctl_phase`` and itself
     - hold
     - 86.7
     - 86.7
     - 17.1
     - 14.1
   * - core registers to control registers
     - setup
     - 416.7
     - 301.1
     - 798.8
     - 731.5
   * - core registers to control registers
     - hold
     - -229.3
     - -94.5
     - -117.6
     - -39.3
   * - the same, data inputs only
     - hold
     - -171.7
     - -36.9
     - -89.2
     - -10.9
   * - control registers to core registers
     - setup
     - 524.5
     - 659.3
     - 885.9
     - 964.2
   * - control registers to core registers
     - hold
     - 170.0
     - 54.3
     - 54.6
     - -12.7
   * - the same, data inputs only
     - hold
     - 225.1
     - 109.4
     - 84.1
     - 16.7
   * - ``ctl_rst_n`` to ``u_reset_stages.ctl_stage1``
     - hold
     - -183.9
     - -49.2
     - -111.4
     - -33.1
   * - every path
     - hold
     - -229.3
     - -94.5
     - -117.6
     - -39.3

The worst core to control hold path is a scan input, ``u_debug.wait_count[7]`` to the
``SI`` of a control register, and the worst on a data input is ``u_reset_stages.hold`` to
``ctl_stage2``. The new control to core miss at the fast corner is the scan input of
``u_debug.dbg_wdata[1]`` behind ``u_control.debug_wdata[28]``.

In mode shift the bypass mux clocks the control registers from the toggle register's own clock
net, so they move early with it. The worst hold slack of every path goes from -116.6 to -36.9
ps at the slow corner and from -61.7 to -58.4 ps at the fast corner. Core to control paths now
meet hold at both corners (at the fast corner, 16.7 ps against -61.7 ps). Control to core paths
miss instead, by 36.9 ps at the slow corner and 58.4 ps at the fast corner on the same scan
input of ``u_debug.dbg_wdata[1]``, and by 28.9 ps at the fast corner on a data input.

What is open
------------

- The crossings between ``clk`` and ``ctl_clk`` still miss hold at the tree stage, by less than
  before, and the control to core paths now miss at the fast corner in mode func and at both
  corners in mode shift. The tree stage keeps hold repair off these paths, and no later stage
  repairs them.
- Nothing past the tree stage was run, neither routing nor extraction, flat timing or a
  sign-off run. The 641.4 ps is a placement estimate.
- The partition is timed on placement parasitics and predates its debug read registers, so the
  top's worst setup path (``u_simd1/dbg_rdata[16]`` to ``u_debug.bridge_rdata[16]``, -363.8 ps)
  and the 253.4 ps of partition insertion that the top is balanced to are not those of a routed
  partition of the current RTL.
