vrf_top floorplan
=================

The top places the hardened partition ``vrf_simd`` four times in a 2x2 array and puts its own
logic in two strips beside the array. The west strip holds the issue stages, the scalar
register file (four ``fakeram7_256x32``), the scalar unit port, the AXI4-Lite slave, the debug
bridge, the reset stages and the clock divider. The east strip holds the link stage. Narrow
margins along the north and south edges hold the port buffers of the operand and result
buses. The figures below are those of the current partition abstract. The floorplan script
derives every dimension from the abstract and the synthesized netlist, so you get a new outline
whenever the partition changes size.

Partitions
----------

.. list-table::
   :header-rows: 1
   :widths: 16 16 16 52

   * - instance
     - corner
     - orientation
     - edges
   * - ``u_simd0``
     - north-west
     - R0
     - ALU pins north, issue side west
   * - ``u_simd1``
     - north-east
     - R0
     - ALU pins north, issue side west, facing ``u_simd0``
   * - ``u_simd2``
     - south-west
     - MX
     - ALU pins south, issue side west
   * - ``u_simd3``
     - south-east
     - MX
     - ALU pins south, issue side west, facing ``u_simd2``

The partitions of a row share one y, so every relay output on the east edge of the west
partition lies on the same track as its partner pin on the west edge of the east partition.
The south row is mirrored about x, so its ALU edge faces outward, and the two rows face each
other with the edge that carries ``clk``, the reset, the scan controls and the scan chains.
The mirrored copies are placed with ``place_macro``, which snaps them so that their pins stay
on the routing tracks.

Die size
--------

The height is set by the partitions and the width by the strips. The current partition
abstract, that of run 19, measures 301.968 x 259.2 um:

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - item
     - um
     - source
   * - channels between partitions
     - 7.968 and 7.944
     - 7.95 um asked, snapped to the tracks by ``place_macro``
   * - north and south margins
     - 10
     - 2,052 port buffers per partition, about 2 rows at full density
   * - die height
     - 546.48
     - 2 x 259.2 + 7.95 + 2 x 10, rounded to rows
   * - east strip
     - 58.0
     - its least width for its vertical wiring
   * - west strip
     - 15.5
     - memory column of 11.4 um and the other cells grown 2.0 times at 50% density
   * - die width
     - 685.422
     - 2 x 301.968 + 7.95 + 15.5 + 58.0, rounded to sites

The partition of run 19 is 301.968 um wide, since its core now allows for the clock tree's
growth. With both strips at their least widths the die is 685.422 x 546.48 um, 1.25:1, so the
strips need no widening.

The synthesized top has 19,814 cells and 2,851 um2 of cell area, with 5,441 flops, 80% of them
in the link stage, whose wide registers load through eight clock gates. The link stage gets its
share of the cells in the east strip, and the west strip takes the rest and the memory column.
Each strip holds its cells at 50% density over the strip height, after a growth by scan flops,
port buffers and repair. The west strip is sized for 2.0 times its cells. The east strip is
sized for 2.6 times, the area that the link stage took before its registers were gated, but at
least 58 um wide for its wiring. Where the strips alone give an outline under 1.2:1, both strips
are widened in proportion to their share of the flops up to 1.2:1.

The east strip needs its width for its wiring rather than for its cells. The row and store
buses of the link stage run the length of the strip, and the store multiplexers of both rows
meet at the middle channel, where the south row's store pins (y 135 to 266 um) and the north
row's (y 280 to 411 um) converge. About 2,900 nets cross the strip at mid-height, and M3, M5 and
M7 give about 50 vertical tracks per um there. In the 24 um strip of the previous outline that
was 2.4 times the tracks, and global routing could not converge. With the array at 1.12:1, the
strips of 58.0 and 15.5 um bring the die to 1.25:1.

Memories
--------

The four memories stand in a column at the west edge, mirrored about y so that their pins on
the M4 edge face east to the issue logic. Memories 0 and 1 serve the north row and are centred
on the y where the issue and relay issue pins of ``u_simd0`` enter it. Memories 2 and 3 serve
the south row in the same way. The script finds the memories by their master, in the order of
their instance names.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 14 40 12 34

   * - edge
     - ports
     - pins
     - tracks
   * - north
     - ``opd0``, ``res0``, ``opd1``, ``res1``
     - 4,104
     - M5 at 0.048 um, one pin every 2.9 tracks
   * - south
     - ``opd2``, ``res2``, ``opd3``, ``res3``
     - 4,104
     - M5 at 0.048 um, one pin every 2.9 tracks
   * - west
     - ``iss*``, ``sclr_*``, ``axi_*``, ``clk``, resets, ``ctl_phase``, ``test_mode``,
       ``scan_en``, ``scan_in[162:0]``, ``scan_out[162:0]``
     - 1,026
     - M4 at 0.048 um, 0.096 or 0.192 um apart
   * - east
     - ``mem_*``, ``lds_*``, ``scan_in[171:163]``, ``scan_out[171:163]``
     - 2,184
     - M4 at 0.048 um, 0.096 or 0.192 um apart

Each operand and result port stands straight above (or below) the partition pin that its net
reaches, on that pin's layer, so its port buffer in the margin has a straight connection on
both sides. The issue ports of SIMD 0 and 1 stand just south of the north memory pair, those of
SIMD 2 and 3 just north of the south pair. ``clk`` is at the middle of the west edge, with the
resets, the control phase, the scalar unit and AXI4-Lite ports and the scan ports around it.
The memory link takes the north half of the east edge and the LDS link the south half. Between
them, at the middle of the east edge, stand the ports of the link stage's scan chains, one chain
for every 500 flops of the link stage. West pins keep clear of the memories, whose obstruction
covers M1 to M4.

Channels
--------

The vertical channels carry the relay groups straight across, one pin pair every 0.110 um of
the partition edge (2,084 slots in 229 um), which is one M4 track in 2.3. Their 7.968 um give 221
M3, 166 M5 and 124 M7 tracks for the vertical wiring of the tie cells and buffers in the channel.

The middle channel is where the two rows meet. Both rows turn their ``clk``, reset, scan control
and scan chain pins into it, so it carries the 320 scan chain nets of the four partitions
westward, besides ``clk``, ``rst_n``, ``test_mode`` and ``scan_en``. Its 7.944 um give 165 M4
and 124 M6 tracks and part of M2, so the chains of ``u_simd1`` and ``u_simd3`` can be routed
through the north and south margins instead. Over the partitions the top routes on M7 only,
which the east strip needs for the return and store buses that cross between the rows.

Clock
-----

``clk`` enters at the middle of the west edge and runs along the middle channel to the clock
root at the die centre, at the crossing of the channels. The four partition clock pins lie at
the middle of the partition edges that face the middle channel, about 155 um east and west of
the root, so one branch serves each column. ``ctl_clk`` leaves the bypass mux in the west strip
and clocks only the AXI4-Lite slave with its status and drop registers, and the control reset
stages.

The trunk is placed by the flow, not by the tree builder. Its buffers are ``BUFx24`` of the SLVT
flavour, one every 170 um of M6 at most:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - buffer
     - drives
   * - ``clk_port``
     - the trunk, from next to the port
   * - ``clk_trunk_1``
     - the rest of the trunk, to the root
   * - ``clk_root``
     - the two arms along the middle channel
   * - ``clk_column_west``, ``clk_column_east``
     - the clk pins of the two partitions of a column
   * - ``clk_strip_root``
     - the two lines to the strip hubs, each with one repeater
   * - group roots
     - at each hub, one ``BUFx16f`` for each group of top registers

The partitions' arms carry no other load, and the column buffer keeps each arm a clock net: a
net that reaches only block pins is estimated and routed as a signal, with 32 ohm/um instead of
the 12 ohm/um of M6. The strip lines end at the hubs in the group roots themselves, without a hub
buffer. The tree builder grows the groups' trees from their roots with LVT buffers, and the
memories and the bypass input of the control clock mux are joined to them afterwards.

Each group of top registers is then delayed by ``BUFx4`` buffers ahead of its root until its
mean arrival equals that of the partition's registers, the partition clk pins' arrival plus the
partition's own insertion. The clocked partition view gives that insertion: the mean arrival at
the partition's registers in a database with a built tree, or the planned 330 ps before it. The
planned figure is for the slow corner. The views of the other corners scale it as the top's own
tree scales, to 0.79 at the typical corner and 0.72 at the fast one. A routed partition is
timed on its extracted parasitics with the derates of each corner, and its own clocked views
are used as they stand. The placement estimate gave the routed tree of run 19 about half of its
insertion, 241 ps against 443 ps. Clock nets above the last buffer level are kept to M6 (along
the channel) and M7 (along the strips) when the design is routed.

The divider registers the reset ports in a stop register of its own, which stays on the
balanced tree with the other port registers. The toggle register reads only the stop register
and itself, so it is no port register, and its group is clocked early. The control domain's
registers see ``clk`` later than the toggle register by its clock-to-output, its inverter, the
clock mux and their own tree, about 236 ps at the tree stage of top run 21. The divider's group
is therefore delayed only until the latest control register is 650 ps after the ``clk`` port at
the slow corner, 50 ps under the target, which leaves for routing what top run 20 added to this
insertion after its tree stage (55 ps). In top run 21 that put the toggle register at 405 ps,
135 ps ahead of its balanced place, and ``ctl_clk`` at 641 ps instead of 776 ps. The inverter is
an ``INVx4``, since the synthesized ``INVx1`` alone took 97 ps of the divider's delay.

Hold repair is kept off the paths between ``clk`` and ``ctl_clk``. In a session with both
corners, the divided clock gets the slow corner's latency up to the divider at the fast corner
too, and repair padded those paths until setup into the error counters missed by 374 ps. At
the tree stage of top run 21, timed one corner at a time, they miss hold by up to 94.5 ps at the
slow corner and 39.3 ps at the fast corner (229.3 and 117.6 ps with the toggle register
balanced), so the two domains are not yet balanced.

Power
-----

The grid uses M1 and M2 rails, M5 straps every 5.4 um and M6 straps every 10.8 um in the strips,
margins and channels, and M7 straps every 10.8 um, M8 straps 2.0 um wide every 12.5 um and M9
straps every 25 um over the whole die. M7 joins the partitions' M6 straps. The M5 straps are
closer than the channel width, so every row in a channel reaches them. The four scalar SRAMs
each draw about 6.8 mA from an 8.4 by 42 um outline at the west edge, so they have a grid of
their own: M5 every 1.08 um, M6 every 2.16 um and M7 every 5.4 um, joined from their M4 rails up
to M8. With the core's straps alone they dropped 3.36% (top run 22). The supply enters through
bumps modelled on the M9 straps, 50 um apart for each rail, each bump as three source points
along its strap under a 16 um pad. M8 and M9 carry no signal.

Placement
---------

The flop swap, the chains and the port buffers are made by the flow, so the netlist of
synthesis has none of them:

- At the floorplan, every flop is replaced by the scan flop of the same drive (``DFFHQNx1`` by
  ``SDFHx1``), with ``SE`` on ``scan_en``.
- After global placement, the scan flops are stitched by location into the twelve chains on
  ``scan_in[171:160]`` and ``scan_out[171:160]``, which the RTL leaves free. Each chain takes
  the flops of the half of the die where its ports stand, so the nine chains of the east strip
  never cross the partitions. Flops are taken in columns 20 um wide, up one column and down the
  next. Each chain inverts its data, because the scan flops have ``QN`` only.
- Every ``scan_out`` port, of the partitions' chains and of the top's own, then leaves through
  an ``AND2x2`` with ``test_mode`` beside the port. In mode func ``test_mode`` is held low, so
  the scan outputs are constant. In mode shift it is held high, and the outputs are timed
  against the shift period.
- ``scan_en`` is split into 20 um tiles, one ``BUFx4`` driving the ``SE`` pins of each tile,
  before the ports are buffered and the design is repaired.

Before global placement, the link stage is split into two halves, each fenced into its half of
the east strip. The north half takes the memory link, whose ports stand on the north half of the
east edge, and the return bus of the north row. The south half takes the LDS link and the south
row's return bus. Within each half, the store path takes the west column of the strip, beside
the partitions' store pins, and the return path the east column, beside the return ports, so
that the nets that cross the middle of the strip spread over its whole width. A register joins
its fence by name, and a logic cell joins it when all its loads or all its drivers are in that
fence. Arbitration, ready and reset logic serves both halves, so it joins none and is placed in
a 12 um band between the halves. The fences are taken off after global placement, so that
repair and legalization use the whole strip.

Synthesis builds each bit of a store multiplexer from an ``AO22`` of SIMD 1 and 2 that feeds
the ``C`` input of an ``AO221`` with SIMD 0 and 3, so both cells take one input from each row.
Before the fences are set, the terms of SIMD 1 and SIMD 3 are swapped between the two cells,
which keeps the function. The ``AO221`` then holds the two terms of its link's row and stays
in that link's half, and the ``AO22`` holds those of the other row and is fenced into the other
half. Only the ``AO22`` output crosses the middle of the strip, so the store buses cross it with
1,080 nets instead of 2,160.

Global placement uses the density target alone. The routability mode of the placer inflated
the cells beyond the free area of the strips and diverged, and the timing mode did not finish
its first net weighting, a repair of every net that met ``scan_en`` before it is split into
tiles. Repair of slew and load runs in a session of its own, followed by legalization and setup
repair. That session reads the func constraints but frees ``scan_en`` and ``test_mode`` from
their case analysis, so that both nets are buffered. Setup repair holds them again, so that it
works on func paths and not on ``scan_en``. Slew and load are repaired once more after setup
repair, because legalization moves some repeaters away from their wires, and a last setup
repair by sizing alone leaves every repeater where it stands.

Routing
-------

Global routing uses M2 to M7 for signals and M6 and M7 for the clock nets above the last buffer
level. The leaf clock nets are routed as signals, since the router gives every clock net the
clock layers. The tree's non-default rules are taken off first: the router dropped them one net
at a time to ease congestion and began its congestion iterations again after each drop.

The router's cost follows its overflow. The GCell grid is the router's default of 0.57 um, about
a million GCells, and a session needs about 2.7 GB. Each congestion iteration takes one to two
minutes, and the router runs all of them unless the overflow reaches zero. On the previous
outline, with a 24 um east strip, the first pass overflowed 435,000 times, most of it in the
middle of the east strip, and ten congestion iterations raised that to 516,000 in 23 minutes. The
partitions' abstracts, with M1 to M6 blocked over each partition and 5,536 pins on its edges,
are not the cause: opening their M4 and M5 edges by one GCell changed the overflow by 1%.

The 1.2:1 outline gives the east strip the width it needs, and the vertical layers are derated
less than the others, by 0.10 on M3 and 0.05 on M5 and M7, against 0.30, 0.20 and 0.15 on the
horizontal layers M2, M4 and M6. On the placement before repair, the first pass then overflowed
54,000 times and four congestion iterations left 2,600. With M3, M5 and M7 derated by 0.25,
0.15 and 0.10, the first pass overflowed 77,000 times and four iterations left 11,000. The
router writes its congestion report every second iteration, so that its progress shows.

That is not yet enough for the placed and repaired netlist with its clock tree. On the partition
of run 16, two congestion iterations left at least 92,000 of overflow, nearly all in the east
strip between y 220 and 320 um, where the store multiplexers of both rows meet. The placement
had pulled the LDS link's return registers into the north half and every store multiplexer to
the middle, and 2,911 nets crossed the middle of the strip.

With the link stage fenced by half and path and the store multiplexers regrouped by row, 2,224
nets cross the middle on the partition of run 19. Ten congestion iterations then leave 20,250
of overflow, against 57,537 before. What is left lies within 13 um of the partitions'
east edge between y 200 and 325 um, where the crossing outputs of the store multiplexers and
their repeaters meet the partitions' store pins nearest the middle.

Running the flow
----------------

Run the stages from the repository root:

.. code-block:: sh

   make synth-top
   make floorplan-top
   make place-top
   make cts-top
   make route-top
   make finish-top

Each stage is redone only when the content of its inputs changes. ``flow/vrf_top.mk`` holds the
stages up to placement and ``flow/vrf_top_route.mk`` the rest, and the root ``Makefile``
includes both. The partition views are written first, from the newest databases under
``build/vrf_simd``, or under the folder that ``PARTITION_DIR`` gives to make: the abstract from
the newest one with placed pins, the timing views from the newest placed one. While the
partition is rebuilt, the two can come from different runs, and the script says so.

Each corner has two timing views. ``views/vrf_simd_CORNER.lib`` times the partition with an
ideal clock and serves placement, where the top's clocks are ideal too.
``views/clocked/vrf_simd_CORNER.lib`` counts every clock arc from the clk pin, with the
partition's own insertion, and serves the clock tree and routing stages, whose clocks are
propagated. Beside it, ``vrf_simd_CORNER.insertion`` gives that insertion in ps. Before the
partition has a tree, its clk pin would load the top's tree with every register pin inside, so
the views are then written with one buffer on clk, in the session only.

Results go to ``build/vrf_top``, or to the folder that ``TOP_BUILD`` gives. The reports of
``place-top`` go to ``build/vrf_top/reports``: setup at the slow corner and hold at the fast
corner in both modes, the cell count and utilization, the bump list for sign-off, and
``3_place.png``. Set ``TOP_IMAGE_WIDTH`` for a picture of another width than 1,600 pixels. The
later stages write their databases, ``4_cts.odb``, ``5_route.odb``, ``final.odb`` and
``final.gds``, and their logs print the clock arrivals, the slack, the overflow of global
routing with its time and memory, and the violations left by detailed routing.
