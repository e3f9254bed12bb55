top_24: the top with the SRAMs' own grid, on the routed partition
=================================================================

Top run 24 builds the top from synthesis to its final database at 9692bfd, in a clean checkout
of its own, on the routed partition of release 1.0 finished again at dece304 (final database,
SPEF and three views)::

    make build/vrf_top/5_1_global_route.odb PARTITION_DIR=DIR
    make finish-top PARTITION_DIR=DIR

It is the first top with the scalar SRAMs' own supply grid and M8 every 12.5 um (top run 22),
with the top RTL changed under the freeze (the divider's stop register, 13a3af0) and the tree
stage that clocks the divider early (b02b00b), and the first balanced against a routed
partition's own clocked views. Synthesis to global route took 20 minutes on four threads, the
two detailed passes 101 minutes (6,056 s, peak 25.4 GB) and the final stage one minute. Its
RTL is that of 9692bfd: the checkout's ``rtl/`` was set back to 9692bfd for the sign-off and
the hand-off after the fix of 399fabb reached the branch, so that the RTL read by sign-off is
the RTL of the layout, and the hand-off manifests record that work tree as dirty.

Flow
----

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (af5da79)
     - top run 24
   * - global route overflow
     - 19,902
     - 19,889
   * - global route setup, hold
     - not recorded here
     - -308.0 ps, -329.2 ps
   * - tree stage: ``clk`` insertion at the top's and the partitions' registers, skew
     - balanced against the partition's tree stage
     - 740.1 ps, 715.6 ps, 59.3 ps
   * - tree stage: ``ctl_clk`` insertion
     - 776.2 ps (top run 21, before the early divider)
     - 644.3 ps, toggle register at 407.7 ps
   * - detailed route violations after each pass
     - 116,824, 93,898
     - 122,065, 97,460

The new grid left the overflow where it was. pdngen printed the same 24 PDN-0110 warnings as
before (an M6 to M7 via missing on the partitions' edge at x = 317.6 um).

Sign-off
--------

``signoff run signoff/vrf_top.toml`` with every check but drc, lvs and record (drc takes about
two hours of eleven cores at the top, and lvs cannot run here, see ``signoff/pending``), on four
jobs. Figures:

- ir passes: 1.16% on VDD and 0.93% on VSS (8.1 and 6.5 mV), against 3.35% and 3.68% in release
  1.0. The check fails only its pending item, since the pending row ``vrf_top:ir`` no longer has
  a miss to cover, so the row is removed.
- gatesim: 2 of 24 runs pass. The others fail from two random starts and from all ones at the
  read of SIMD 0's drop counters (``expected 00000000, actual c962f758``): the fault of
  13a3af0 that 399fabb mends (record "RTL freeze"), which this layout carries.
- slack: setup -320.4 ps at SS from ``u_link.held_row[1]`` to ``u_link.bus_data[501]`` in the
  link stage (1,686 of 16,176 endpoints); the debug read miss of release 1.0 (-363.9 ps) is
  gone. Hold -104.6 ps at SS and -106.9 ps at FF (739 endpoints) in mode func, worst from the
  control domain's ``debug_wdata[28]`` to the scan input of the bridge's ``dbg_wdata[1]``;
  -200.9 ps at SS in mode shift.
- electrical: 899 pins over the 100 ps slew limit at SS, worst 230.2 ps at
  ``clk_trunk_1_cell/A`` (release 1.0: 827).

The project's own checks on the final database: channels 7.968 and 7.944 um, SLVT 0.4% (292 of
71,774 cells), and 273.0 um of clock wire off M6 and M7 on 23 trunk nets (release 1.0: 95.7 um
on 19), 191.2 um of it on one net, ``clknet_2_0_0_clk_west_free``, routed on M3 and M5 in the
west strip, where the SRAMs' grid now takes M6 every 2.16 um and M7 every 5.4 um over the SRAMs.
That the grid detoured this net is likely but was not traced.

Flat timing
-----------

``scripts/check/flat_timing.sh`` with this top and the partition's finished-again route, every
net annotated:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (top run 23)
     - top run 24
   * - setup, func, slow
     - -418.6 ps
     - -340.4 ps
   * - hold, func, slow and fast
     - -242.8 ps, -128.5 ps
     - -104.6 ps, -109.6 ps
   * - ``clk`` insertion, slow (mean)
     - 933.5 ps (812.1)
     - 929.7 ps (817.5)
   * - ``clk`` skew, slow
     - 219.9 ps
     - 375.1 ps
   * - ``ctl_clk`` insertion, slow and fast
     - 974.9 ps, 658.9 ps
     - 799.4 ps, 566.6 ps

The ``clk`` skew figure starts at the divider's toggle register, which the tree stage clocks
early by design (554.5 ps); the script counts it as a sink, since its output reaches the clock
mux through a data pin. The other registers spread from 777.5 to 929.7 ps (152.2 ps).

In mode shift, flat timing reads hold -200.8 ps at the slow corner and -155.0 ps at the fast
one; setup passes. The check ends with 41 of 60 items passed.

Hand-off
--------

``make handoff`` in the same checkout, with the partition of release 1.0 finished again at
dece304, wrote and read back every view of both levels; the top now has its VDD and VSS pins on
the M9 straps. The read-back and the comparison of the models with the levels' own port timing
and with flat timing are in the integration notes, section "Hand-off of release 1.0 and top run
24". The top's models carry no arc for the AXI4-Lite port.

The routed top (M3 to M7, ``scripts/flow/layout_picture.py`` on its final GDS), with the
west strip of the scalar SRAMs and the east strip of the link stage the densest areas:

.. image:: top_24_routed.png
   :width: 60%

LVS
---

``signoff run signoff/vrf_top.toml --only lvs`` on the final database, alone on the machine for
most of its run, stopped after 1,855 s::

    error run: signoff itself failed (MemoryError((5537, 18992869), dtype('bool')))

a boolean mask of 5,537 by 18,992,869 entries, about 105 GB. The row ``vrf_top:lvs`` stays a
fault of the command.
