Balustrade-VRF integration guide
================================

Balustrade-VRF is the vector register file and operand delivery of one GPU compute unit. You
place it in the chip as the hard block ``vrf_top``, which holds four copies of the hardened
partition ``vrf_simd`` (16 ``fakeram7_64x256`` each), the scalar register file (four
``fakeram7_256x32``), the memory and LDS links, the AXI4-Lite port and the clock and reset logic.
It is built on ASAP7 for 800 MHz at the slow corner and a 15-year automotive grade. The ports
and their cycle behaviour are given in the interface specification.

The block is not signed off. The figures below come from the runs named with them, and the
misses that are still open are listed at the end.

Outline and partitions
----------------------

The die is 685.422 x 546.48 um (374,569 um2, aspect 1.254:1) in top runs 19 and 20, against the
outline goal of 386,000 um2 locked at RTL freeze. The four partitions stand in a 2x2 array
with channels of 7.968 um (vertical) and 7.944 um (horizontal). A west strip of 15.5 um holds
the issue stages, the scalar memories, the AXI4-Lite slave, the debug bridge, the reset stages
and the clock divider. An east strip of 58.0 um holds the link stage. Margins of 10 um along
the north and south edges hold the port buffers of the operand and result buses. The floorplan
derives every dimension from the partition's abstract, so the outline will change whenever the
partition changes size. Its derivation is given in the design plan, section "Sizes and
margins".

.. list-table::
   :header-rows: 1
   :widths: 16 16 14 54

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

The south row is mirrored about x, so every partition's ALU edge faces the die edge and the two
rows face each other across the middle channel with their clock, reset and scan pins.

Pins and routing layers
-----------------------

Every pin stands on the die edge on a routing track of its layer, whose pitch is 0.048 um.

.. list-table::
   :header-rows: 1
   :widths: 12 50 10 28

   * - edge
     - ports
     - pins
     - layer
   * - north
     - ``opd0``, ``res0``, ``opd1``, ``res1``
     - 4,104
     - M5
   * - south
     - ``opd2``, ``res2``, ``opd3``, ``res3``
     - 4,104
     - M5
   * - west
     - ``iss*``, ``sclr_*``, ``axi_*``, ``clk``, ``rst_n``, ``ctl_rst_n``, ``ctl_phase``,
       ``test_mode``, ``scan_en``, ``scan_in[162:0]``, ``scan_out[162:0]``
     - 1,026
     - M4
   * - east
     - ``mem_*``, ``lds_*``, ``scan_in[171:163]``, ``scan_out[171:163]``
     - 2,184
     - M4

Each operand and result pin stands straight above (or below) the partition pin that its net
reaches. ``clk`` is at the middle of the west edge, with the resets, ``ctl_phase``, the scalar
unit and AXI4-Lite ports and the scan ports around it. The issue ports of SIMD 0 and 1 stand
south of the north pair of scalar memories, and those of SIMD 2 and 3 north of the south pair.
The memory link takes the north half of the east edge and the LDS link the south half, with the
link stage's scan ports between them.

The block routes signals on M2 to M7, and over the partitions on M7 only, since each partition
blocks M1 to M6. Clock nets above the last buffer level use M6 and M7. M8 and M9 carry the
block's supply straps over the whole die and no signal. The block therefore leaves no routing
layer free for chip signals above it, and your signals must pass around it.

Supply
------

The grid uses M1 and M2 rails, M5 and M6 straps in the strips, margins and channels, M7 straps
every 10.8 um, M8 straps 2.0 um wide every 12.5 um and M9 straps 1.6 um wide every 25 um over
the whole die. M7 joins the partitions' M6 supply pins. The four scalar SRAMs in the west strip
have a denser grid of their own, M5 every 1.08 um, M6 every 2.16 um and M7 every 5.4 um, joined
from their M4 rails up to M8. The static drop was analysed with bumps modelled on the M9 straps, 50 um apart in
x and y for each rail, with the VSS bumps offset by half a pitch from the VDD bumps. Each bump is
three source points 6 um apart along its strap under a 16 um pad. The bump model that sign-off
reads has 143 VDD and 130 VSS bumps. Your package must connect to the M9 straps at least this
densely, or the drop figures below no longer hold.

The static drop limit is 2% of the supply on each rail, counted from the bumps to every cell.
It is shared between the levels because their drops add:

.. list-table::
   :header-rows: 1
   :widths: 26 14 30 30

   * - level
     - share
     - measured from
     - measured
   * - partition
     - 0.7%
     - its M6 supply pins
     - 0.50% (run 22)
   * - top
     - 1.3%
     - the bumps on M9 to the partitions' M6 pins and the top's own cells
     - 1.16% VDD, 0.93% VSS (top run 24, the grid above through the flow); 1.09% and 0.88% with
       the grid rebuilt on release 1.0's routed top (top run 22); 3.36% and 3.67% at
       ``u_sgpr.u_sram3`` in the west strip with the grid of release 1.0

The drop ahead of the bumps is outside this 2% and belongs to your own supply budget. The
workload draws 570.8 mW in the sign-off of top run 20, with each partition at the 133.8 mW of
run 22. The dynamic drop has not been measured.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - clock
     - source
     - use
   * - ``clk``
     - port
     - Core clock, 800 MHz (1.25 ns) in operation and 100 MHz (10 ns) in scan shift. Every port
       except the AXI4-Lite port is synchronous to it.
   * - ``ctl_clk``
     - inside
     - ``clk`` divided by two in the clock divider and defined at the output of its bypass mux.
       It clocks the AXI4-Lite slave, its status and drop registers and the control reset
       stages. With ``test_mode`` high the mux passes ``clk``.

``ctl_clk`` is not a port. The output ``ctl_phase`` is high in every ``clk`` cycle that ends on
a rising edge of ``ctl_clk``, so a master clocked by ``clk`` must drive and sample the AXI4-Lite
signals at those edges only. Every path between the two domains is timed, and neither domain
needs a synchronizer.

Both clocks are constrained with 40 ps of setup and 8 ps of hold uncertainty and a transition
limit of 60 ps on clock pins (100 ps on data). The insertion targets, counted from the ``clk``
port, are 595 ps for ``clk`` and 700 ps for ``ctl_clk``, with a skew of 100 ps in each domain
across both levels. Flat timing of top run 20 with partition run 22 measures ``clk`` at up to
1,014.0 ps (mean 821.0 ps) with 444.5 ps of skew at the slow corner, and ``ctl_clk`` at 861.2
ps with 9.4 ps of skew. Its stitched parasitics leave 32,352 of 77,264 drivers unannotated or
partial, so these figures are not final. Until the targets are met, take the block's
insertion from its timing views rather than from the targets.

Resets
------

``rst_n`` resets the core domain and ``ctl_rst_n`` the control domain. Both are active low and
synchronous to ``clk``, because the ASAP7 scan flip-flops have no asynchronous reset, so ``clk``
must run while either is low. Hold ``rst_n`` low for at least 4 ``clk`` cycles and ``ctl_rst_n``
for at least 8.

At power-up, hold both low and release them in either order. Registers start undefined and the
reset reaches them through register stages, so in the first reset every output is undefined
until the cycle that the interface specification gives for it. The store valids and
``sclr_rvalid`` can be high in the first two cycles of that reset with no transfer behind them,
and your receivers must ignore them until then. The clock divider can power up stopped, so
``ctl_clk`` may not rise before the resets end, but the AXI4-Lite ready and valid outputs are low
from cycle C(S+4), where S is the edge that first samples both resets low. Where ``rst_n`` is first sampled high at edge R,
the scalar unit and link ports accept transfers from edge R+3 on, and ``iss{s}_active`` rises in
cycle C(R+5). Issue nothing before it.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - reset
     - effect
   * - ``rst_n`` alone
     - Operations, returns, stores and scalar unit requests in flight are lost. Ready outputs
       and store valids are low from cycle C(X+2), where X is the edge at which ``rst_n`` is
       first sampled low, and ``iss{s}_active`` falls in cycle C(X+5). The AXI4-Lite slave keeps
       working, every debug access completes with SLVERR, and ``ctl_clk`` and ``ctl_phase`` keep
       their phase.
   * - ``ctl_rst_n`` alone
     - The AXI4-Lite slave drops its access in flight and holds every ready and valid output
       low. A vector debug access already passed to the core still ends there. The core domain
       keeps working, and ``ctl_clk`` and ``ctl_phase`` keep their phase.
   * - both
     - Where both are sampled low at four edges in a row from edge S, the control domain takes
       its reset at the last rising edge of ``ctl_clk``, S+2 or S+3, and ``ctl_clk`` then stops
       low. ``ctl_phase`` is high from cycle C(S+3) on where that last edge is S+2, and from
       C(S+4) on where it is S+3. The AXI4-Lite ready and valid outputs are low from C(S+4),
       in the first reset after power-up too. Where either is then first sampled high at edge R, ``ctl_phase`` stays high up
       to cycle C(R), ``ctl_clk`` rises again at edge R+1, and the control domain stays in reset,
       with those outputs low, for two ``ctl_clk`` cycles more. A master clocked by ``clk``
       therefore never sees a ready or valid output from before the reset.

Port budgets
------------

Each port budget is the outside's share of the cycle, counted from the mean clock arrival at
the block's registers. An input delay is the latest arrival at the pin, and an output delay the
time that the outside needs after the pin. Every minimum delay is 0 ps. Timing assumes that
every input, ``clk`` included, is driven by ``BUFx4_ASAP7_75t_L`` and that every output carries
5 fF.

.. list-table::
   :header-rows: 1
   :widths: 40 12 14 34

   * - ports
     - dir
     - max (ps)
     - clock
   * - ``iss*`` inputs and outputs
     - in, out
     - 625
     - ``clk``
   * - ``opd*``
     - out
     - 440
     - ``clk``
   * - ``res*``
     - in
     - 500
     - ``clk``
   * - ``sclr_*``
     - in, out
     - 560
     - ``clk``
   * - ``mem_*``, ``lds_*``
     - in, out
     - 680
     - ``clk``
   * - ``rst_n``, ``ctl_rst_n``, ``test_mode``, ``scan_en``
     - in
     - 625
     - ``clk``
   * - ``ctl_phase``
     - out
     - 625
     - ``clk``
   * - ``scan_in*``, ``scan_out*``
     - in, out
     - 100
     - ``clk``
   * - ``axi_*``
     - in, out
     - 1,250
     - ``ctl_clk`` (2.5 ns)

In scan shift every port has 5,000 ps of the 10 ns period. The partitions' own budgets inside
the block are derived in the design plan, section "Partition port budgets", with the same
driver and load.

Scan
----

Scan is full, with chains of at most 500 flip-flops each within one level. ``scan_in`` and
``scan_out`` carry 172 chains:

.. list-table::
   :header-rows: 1
   :widths: 26 20 12 42

   * - bits
     - chains of
     - chains
     - longest chain
   * - 40s to 40s+39
     - ``u_simd{s}``
     - 40 each
     - 316 flip-flops (run 11)
   * - 160 to 162
     - west strip
     - 3
     - 357 flip-flops (top run 10)
   * - 163 to 171
     - east strip
     - 9
     - 485 flip-flops (top run 10)

Hold ``test_mode`` high for the whole test. It makes ``ctl_clk`` equal to ``clk`` and opens the
gates on the scan outputs, which are held low while ``test_mode`` is low. ``scan_en`` selects
shift. Both reach every flip-flop and clock gate as buffered nets with no register, and the
clock gates take ``scan_en`` on their test input, so every branch of the tree runs in shift.
Shift runs at 100 MHz, and the shift mode times capture at the same 10 ns period. No at-speed
capture mode is constrained. Each scan flip-flop has ``QN`` only and its ``SI`` takes the
``QN`` of the one before, so the data inverts at every stage.

A shift simulation passes data through all 172 chains from the top ports on partition run 22
and top run 20. It has no delays, so it does not show shift hold.

Figures that are estimates
--------------------------

The SRAMs have a typical view only, and their slow and fast corners are not modelled. Their
cells are derated by 10% for variation instead of 5%, with the 4% aging derate on top, as for
the other cells. Every figure that rests on this view is an estimate:

- The setup slack at the slow corner and the hold slack at the fast corner of every path that
  starts at an SRAM output or ends at an SRAM input, at both levels and in flat timing.
- The hold requirement of the SRAM address and data inputs.

The worst paths that the sign-off runs of run 22, run 26 and top run 20 name start and end at
flip-flops, ports or partition pins, not at an SRAM. The SRAM power does not come from a view
either. The sign-off configuration sets 2.5 mW for each SRAM, and the power plan takes every
SRAM as always active, so the workload power and the static drop are estimates too.

Open misses
-----------

This list follows the project's list of open misses (``signoff/pending``). Partition run 31 is
the partition built from an empty build folder at 9692bfd, with the RTL changed under the
freeze, routed in three detailed passes over a global route with 577 overflow, without repair.
Release 1.0 is a clean checkout of af5da79.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - item
     - figure
   * - ``vrf_simd:routing``
     - The routing check of run 31 fails 29 of 33 items over the router's 10,948 violations
       (cut spacing 204 on V3 and 130 on V4, 24 cut shorts on V2, end-of-line keep-out on M2
       and M3). The three detailed passes left 55,850, 13,055 and 10,948 violations; release
       1.0 left 16,182 over a global route with 1,544 overflow.
   * - ``vrf_simd:slack``
     - Setup -221.3 ps at SS (258 endpoints) from the debug request register ``debug_lane`` to
       the banks' debug registers. Output setup -137.9 ps at SS (180 endpoints, ``ret_data`` to
       ``rly_ret_out`` through the relay). Hold -0.9 ps at SS, -16.9 ps at TT and -41.8 ps at
       FF (143 endpoints, ``res_data`` into the operand registers). Run 31; release 1.0 had
       output setup -329.3 ps, setup -213.1 ps into ``dbg_rdata`` and hold -128.9 ps at FF.
   * - ``vrf_simd:clocks``
     - Port register skew 94.2 ps at SS (1 of 5,298 port registers over 62.5 ps,
       ``u_store.data_east[125]`` at 533.9 ps against a mean of 439.6 ps) and clock pin slew
       278.5 ps at TT on the same register (5 of 12,786 pins), run 31. Release 1.0 had 90.5 ps
       and a mean of 345.0 ps.
   * - ``vrf_simd:electrical``
     - 5,450 pins over the 100 ps slew limit at SS, worst 564.7 ps, 1,769 at TT and 1,341 at FF,
       run 31 (release 1.0: 6,322 at SS). No repair runs after routing.
   * - ``vrf_simd:drc``
     - 9 of 12 rule items fail on the GDS of run 31 (M4.S.2 98, M4.S.1 86, M4.AUX.3 78, M5.S.2 32
       and others), left by the router's violations (release 1.0: 10 of 13).
   * - ``vrf_simd:lvs``
     - 777 shorts in the GDS of run 31, one group joining VDD and VSS through signal nets
       (release 1.0: 1,256).
   * - ``clock_skew_hierarchy``
     - ``clk`` arrival spreads over 375.1 ps at the slow corner and 307.5 ps at the fast one in
       mode func, from the divider's toggle register, which the tree stage clocks early by
       design (554.5 ps), to 929.7 ps; the other registers spread over 152.2 ps. ``ctl_clk``
       passes with 7.0 ps. Flat timing of top run 24 with release 1.0's routed partition,
       every net annotated (release 1.0, top run 23: 219.9 ps).
   * - ``clock_insertion``
     - ``clk`` insertion up to 929.7 ps at the slow corner (mean 817.5 ps) against 595 ps;
       ``ctl_clk`` 799.4 ps against 700 ps in mode func (566.6 ps at the fast corner). Same
       flat timing (release 1.0: 933.5 and 974.9 ps).
   * - ``flat_timing``
     - Setup -340.4 ps in mode func at the slow corner; hold -104.6 ps (slow) and -109.6 ps
       (fast) in mode func, -200.8 ps and -155.0 ps in mode shift. Same flat timing; 41 of 60
       items pass (release 1.0: setup -418.6 ps, hold -242.8 ps).
   * - ``clock_layers``
     - 475.4 um of 150 upper clock nets lie off M5 and M6 in the routed partition of run 31,
       mostly on M4, where the router joins the pins of one row outside the nets' M5 and M6
       guides (release 1.0: 520.0 um on 145). In the routed top of release 1.0, 95.7 um of 19
       trunk nets lie off M6 and M7.
   * - ``vrf_top:routing``
     - Two detailed passes of top run 24 left 122,065 and 97,460 violations over a global route
       with 19,889 overflow, and its routing check fails 38 of 42 items with 42,349 markers
       (4,410 shorts on M3, 968 cut shorts on V2), most of them in the east strip. Release 1.0
       left 93,898.
   * - ``vrf_top:drc``
     - 19 of 22 items fail with 10,898 markers in the 759 of 3,795 windows that the deck ran on,
       9,662 of them in the east strip (top run 20). The check ran apart from the others on
       eleven cores for 7,066 s, and has not run on top run 24.
   * - ``vrf_top:lvs``
     - The command's LVS trace runs out of memory on the top's GDS on this 48 GB machine (top
       runs 17 and 20, and again on top run 24, where it asked for a 105 GB mask). Until it runs, the top's shorts are judged by its routing check (4,410
       shorts on M3 in top run 24).
   * - ``vrf_top:levels``
     - Top run 24 is built on release 1.0's routed partition finished again at dece304, whose
       GDS no whole run of its own has judged; run 31 is open on routing, DRC, LVS, slack,
       clocks and slew.
   * - ``vrf_top:slack``
     - Setup -320.4 ps at SS in the link stage (1,686 of 16,176 endpoints). Hold -104.6 ps at
       SS and -106.9 ps at FF (739 endpoints) in mode func and -200.9 ps at SS in mode shift,
       worst from the control domain's ``debug_wdata`` to the scan input of the bridge's
       ``dbg_wdata``. Top run 24.
   * - ``vrf_top:electrical``
     - 899 pins over the 100 ps slew limit at SS, worst 230.2 ps at a trunk buffer, top run 24.
       No repair runs after routing.
   * - ``vrf_top:clocks``
     - Clock pin slew 148.7 ps at TT (13 of 5,434 pins), top run 24. The port register skew
       bound holds.
   * - ``vrf_top:gatesim``
     - The gate-level bench of top run 24 passes 2 of 24 runs: from random and all-ones starts,
       the control domain's copy of the core reset missed the reset after 13a3af0, and the
       drop counters kept their power-up value. The RTL is mended in 399fabb; no top layout
       has it yet.

Hand-off views
--------------

``make handoff`` writes the views that you take into the chip, for the partition and then
for the top, each under ``build/handoff/LEVEL/``. It starts from each level's final database
and GDS (``build/vrf_simd/final.odb`` and ``build/vrf_top/final.odb`` with their GDS files) and
has make build them first if they are missing or out of date. The partition comes first because
the top's timing models read the partition's hand-off models.

Views
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 36 34

   * - file
     - view
     - written from
   * - ``LEVEL.gds``
     - layout
     - the level's final GDS, copied
   * - ``LEVEL.lef``
     - abstract, with obstructions bloated over every occupied layer
     - the final database
   * - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - timing model of mode func at SS, TT and FF, to be read with the grade's derates
     - the final database with the corner's SPEF, in the corner's session, rewritten from the
       level's port timing
   * - ``LEVEL.v``
     - netlist without supply pins, for simulation and timing
     - the final database, leaving out taps, decaps and fillers
   * - ``LEVEL_pg.v``
     - netlist with supply pins and all cells, for LVS
     - the final database
   * - ``LEVEL_slow.spef``, ``LEVEL_typical.spef``, ``LEVEL_fast.spef``
     - parasitics
     - extraction in the corner's session
   * - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - constraints of each mode
     - the project's constraints, copied
   * - ``grade_derates.tcl``
     - the grade's derates, sourced by both SDCs from their folder
     - the project's constraints, copied
   * - ``LEVEL_clock_layers.rpt``
     - clock layer report
     - the project's clock layer check on the final database
   * - ``manifest.json``
     - list of the views with their checksums, run and commit
     - written last, after the read-back

The timing models read the kit's cells in the level's threshold flavours (L and SL in the
partition, L, R and SL at the top) and the SRAM libraries. The SRAMs have a typical view only,
which every corner reads, so the SRAM paths in the slow and fast models are estimates as
described above. The three SPEF files are extracted with the same extraction rules of the kit.

Each corner's SPEF and Liberty are written in an OpenROAD session of their own, which loads
that corner's libraries alone and reads a copy of the func SDC with its ``set_driving_cell``
commands removed. This is done because with several corners loaded the fast view got the slow
clock-to-output, and a driving cell on the clock port is counted into every arc of the model.
The session reads the extracted SPEF back, sets the corner as the derate role and propagates the
clocks, so the model includes the level's clock tree. Give the block's inputs their drivers in
your own constraints. The shift mode has no timing model.

The SDCs need two settings and one file that the hand-off does not carry. They take their
derate role from the environment variable ``SIGNOFF_ROLE`` (``slow``, ``typical`` or ``fast``),
and they count the port budgets from the mean clock arrival only when the Tcl variable
``clock_tree_built`` is 1. Set both before reading an SDC, as the read-back does. The budgets
are computed by helpers that the SDCs source from the sign-off command's ``/opt/signoff/sdc.tcl``,
so an SDC reads only where that file is installed.

Writing starts from empty folders, so the views of an earlier hand-off never outlive a failed
one. A session that fails stops the target. A clock layer check that finds a figure over its
limit does not stop it, and its verdict goes to the manifest instead. While the
``clock_layers`` miss above is open, expect FAIL there.

Read-back
~~~~~~~~~

Every view is read back before the manifest is written. A missing or empty view, or a read that
fails, fails the target and leaves no manifest. The logs are kept in
``build/handoff/work/LEVEL/logs/`` and the results in ``build/handoff/work/LEVEL/read_back.txt``.

.. list-table::
   :header-rows: 1
   :widths: 26 22 52

   * - view
     - read in
     - fails when
   * - LEF abstract
     - OpenROAD, after the kit's technology LEF
     - reading prints a warning or error, or the file holds no block macro ``LEVEL`` of nonzero
       size with pins
   * - Liberty of each corner
     - OpenROAD
     - reading prints a warning or error, the library holds no cell ``LEVEL``, or its pins (bus
       bits and supplies included) differ from the abstract's
   * - GDS
     - KLayout
     - it does not read, its top cell is not ``LEVEL`` alone, or a cell holds no shape at any
       depth (the SRAM cells excepted, which have no layout in the kit)
   * - ``LEVEL.v`` with each corner's SPEF and each mode's SDC
     - sta, one session for each mode and corner
     - linking, the SPEF or the SDC prints a warning or error, the netlist has a supply port,
       or the timer reports fewer than two checked paths
   * - ``LEVEL_pg.v``
     - sta, with the typical libraries
     - a cell other than taps, decaps and fillers has no timing view, a pin other than an SRAM's
       VDD or VSS is missing from its cell's view, or a supply port of the database is missing
   * - clock layer report
     - the read-back script
     - the report lacks its verdict or its summary, since the check then stopped early
   * - Liberty of each corner against the level's port timing
     - sta, the model alone in a wrapper, one session a corner
     - the level's port or clock record of that corner is missing or unparsed, or a recorded
       port is not a port of the model

The sta sessions log the worst setup and hold slack without judging them. The read-back shows
that the views can be read together, not that the block meets timing.

Port timing of the timing models
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each corner's timing model is made in two steps. The corner's session times the level with the
func SDC, records its port timing and clocks, and writes a model with ``write_timing_model``
into ``build/handoff/work/LEVEL/``. ``scripts/handoff/model_arcs.py`` then rewrites that model
from the records into the hand-off's ``LEVEL_CORNER.lib``, and the header of the file says so.
The second step is needed because ``write_timing_model`` leaves the grade's derates out of its
setup and hold constraints, writes one delay for setup and hold alike, and writes no arc for a
port of a clock that is generated inside the block, such as the top's AXI4-Lite port.

The records are kept in ``build/handoff/work/LEVEL/``. Budgets are counted from the level's mean
clock arrival as the SDC counts them, with no driving cell, and a port held by case analysis is
left out.

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - record
     - one line for each
     - holds
   * - ``ports_CORNER.txt``
     - timed port
     - the clock of its external delay and its period, the latest and earliest arrival (an
       input) or required time (an output) from that clock's edge at 0, the level's setup and
       hold slack, the load of an output, and the slack of an input's paths into the block's
       own timing checks
   * - ``clocks_CORNER.txt``
     - clock
     - the clock port that it comes from with that port's clock period, its own period, and its
       setup and hold uncertainty
   * - ``tables_CORNER.txt``
     - output of a generated clock, at each load of the model's tables
     - the latest and earliest arrival and transition of a rise and a fall

The generator changes the arcs as follows. The model's arcs take the derates that
``apply_grade_derates`` gives a cell outside the SRAM list, which are 1.092 late at SS, 1.05 late
at TT and FF, and 0.95 early at every corner.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - arc
     - in the hand-off's model
   * - input setup and hold
     - The rise and fall values of each constraint are moved by one amount, so that the worse, with
       the level's clock uncertainty, gives the level's slack of the input's own checks at the
       recorded arrival. An input that also feeds an output keeps the slack of its register
       checks here, and its feedthrough is timed by the arc below.
   * - clock to output, feedthrough
     - The written tables are moved so that, at the level's load and the pin's own
       capacitance, the worse of rise and fall times the late derate is the level's latest
       delay. A copy moved to the earliest delay, over the early derate, is added beside it.
   * - ports of ``ctl_clk``
     - Setup and hold constraints and clock-to-output tables related to ``clk``. The outputs'
       tables are the level's own arrivals at each load of the model, over the derates.

The copy with the earliest delay carries ``sdf_cond : "earliest"``, since OpenSTA keeps only one
of two arcs with the same pins and type. A timer takes the later of the two arcs for setup and
the earlier for hold. On some feedthroughs, which are mostly wire, the earliest delay over the
early derate comes out later than the latest one, because the level derates nets by 1.05 and the
model derates the whole arc as a cell. The copy then gets the latest delay, and hold there reads
about a picosecond pessimistic. The generator lists these outputs in its log.

Reading the models
^^^^^^^^^^^^^^^^^^

Read the corner's Liberty and time the block with the grade's derates, from the hand-off's
``grade_derates.tcl``, with your corner's role and your own SRAM cells::

    source grade_derates.tcl
    apply_grade_derates slow [get_lib_cells */fakeram7_256x32]

Read without them, the model is optimistic by the derates. It holds no clock uncertainty, so
your own uncertainty of ``clk`` applies on top, as it does in the level.

The AXI4-Lite arcs are related to ``clk`` and count from the ``clk`` edge that is also a rising
edge of ``ctl_clk``, which ``ctl_phase`` marks (see "Clocks"). Time them over two ``clk`` cycles
with both lines below, where ``u_vrf_top`` is your instance of the top::

    set axi_pins [get_pins u_vrf_top/axi_*]
    set_multicycle_path 2 -setup -through $axi_pins
    set_multicycle_path 1 -hold -through $axi_pins

Without them the setup checks are a cycle short, and with the setup line alone hold is checked a
cycle late. The partition's models have no such port.

The input constraints are single values, as ``write_timing_model`` writes them, so they do not
follow the transition at your input. The level's budgets start at a register's clock pin, so the
level's slack, and with it the model's constraint, includes the clock reconvergence credit between that
pin and the capturing register. The models were read in OpenSTA only.

Comparison with the level
^^^^^^^^^^^^^^^^^^^^^^^^^

The read-back puts the model alone in a wrapper with the level's ports and times it as the next
level does. Each clock port gets the period and uncertainty of its clock, each output its
recorded load, and each port the recorded arrival or required time. The ports of ``ctl_clk`` are
timed against ``clk`` with the two multicycle lines above. The model's slack is read port by
port, once as the model is handed off and once with the grade's derates.
``model_ports_CORNER.txt`` lists, for each port group (a bus or a single port), the worst slack
of the level, of the model and of the derated model, and the worst difference. A positive
difference is the model's optimism. The verdict, PASS when every port check of the derated
model is within 5 ps of the level, goes to the manifest and does not stop the target. A missing
record or an unparsed line in it, a clock missing from the clock record, or a recorded port that
is not a port of the model fails the read-back.

Models of partition run 31 and top run 24
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Both levels were handed off with the generated models in one ``make handoff`` at 25e7e18, the
partition from partition run 31's final database and the top from top run 24's, timed with the
partition's new models. Every view of both levels was read back, and both manifests name
25e7e18 with a clean work tree. The derated models agree with their level within 1.1 ps at
every port and corner, so the verdict is PASS six times.

The table gives the worst difference of the derated model from the level over all port groups,
before and after. A positive figure is the model's optimism. The figures before are those of the
model that ``write_timing_model`` wrote in the same session, compared as the read-back compared
models before this change, with no clock uncertainty or loads in the wrapper. At the top they
leave out the AXI4-Lite port, which had no arc (76 input and 41 output bits are timed, and the
other 7 input bits, the six protection bits and one address bit, have no timed path in the
level).

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - level and corner
     - input setup
     - input hold
     - output setup
     - output hold
   * - partition, SS
     - +118.8 to 0.0
     - +64.5 to -1.1
     - -10.1 to 0.0
     - +55.8 to -1.1
   * - partition, TT
     - +83.1 to 0.0
     - +40.4 to 0.0
     - 0.0 to 0.0
     - +45.0 to 0.0
   * - partition, FF
     - +78.1 to 0.0
     - +49.1 to 0.0
     - +16.3 to 0.0
     - +39.0 to 0.0
   * - top, SS
     - +126.3 to 0.0
     - +164.2 to 0.0
     - -11.1 to -1.1
     - +33.9 to +0.7
   * - top, TT
     - +90.1 to 0.0
     - +81.9 to 0.0
     - 0.0 to -0.6
     - +32.4 to +0.5
   * - top, FF
     - +81.8 to 0.0
     - +70.6 to 0.0
     - +25.2 to -0.4
     - +43.2 to +0.3

The partition's differences of up to 1.1 ps are on the relay feedthroughs at SS, where 66
earliest arcs were held at the latest delay. The top's remaining differences are on the
AXI4-Lite outputs. One input of the top besides
the AXI4-Lite port, ``scan_in[161]``, had no arc in the written model although the level times
it, and got its setup and hold constraints from the record.

``write_timing_model`` counts the func SDC's 5 fF output load into every output table on top of
the table's own load. The comparison before this change applied no load, so it hid this. The
generated tables are moved to give the level's delay at the level's own load and the pin's
capacitance, so your load is counted once.

Read without the grade's derates, the new models are optimistic by the derates, up to 100.9 ps
at the top's outputs at SS (``mem_ret_ready``) and 87.7 ps at the partition's (``scan_out``).
The top's own timing in the read-back, which reads the partition through its new models, gives
-407.1 ps setup and -104.6 ps hold at SS in mode func. The models were compared with the level
that they were generated from, not with flat timing, which was not run on them.

Manifest
~~~~~~~~

``manifest.json`` lists each file of the level's folder with its kind of view, corner or mode,
size and SHA-256 checksum. It also records the path and checksum of the final database and
GDS, the clock layer verdict, the read-back results, a run name and a commit. Any other file in
the folder fails the target.

The run name is whatever you give as ``HANDOFF_RUN_vrf_simd`` or ``HANDOFF_RUN_vrf_top`` on
make's command line::

    make handoff HANDOFF_RUN_vrf_simd=NAME HANDOFF_RUN_vrf_top=NAME

Without it the run is recorded as ``unnamed``. The commit is the work tree's ``HEAD`` when the
manifest is written, marked dirty with the number of changed paths, and is not necessarily the
commit at which the database was made. Name the run that made each database and take its commit
from the run history. The manifest is written again at every call of ``make handoff``, even when
no view has changed.

Hand-off of release 1.0 and top run 24
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The partition's hand-off was run on the routed partition of release 1.0. The release's own
final netlist named seven trunk cells like their nets and its SPEF failed the read-back, so the
routed database was finished again at dece304 and handed off from there. The top's hand-off was
run on top run 24, which is built on that partition and is the first top with supply pins (the
M9 straps, since 05703cc). Both ran in one ``make handoff`` in the checkout of top run 24, with
the scripts of 9f97adc and the RTL of 9692bfd, so both manifests name 9f97adc with a dirty work
tree. Every view of both levels was read back:

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - read-back
     - partition
     - top
   * - GDS
     - 301.968 by 259.200 um, 1,920,633 shapes
     - 685.422 by 546.480 um, 944,654 shapes of its own
   * - timing models and abstract
     - 5,536 pins
     - 11,420 pins
   * - netlist with SPEF, mode func, worst setup and hold
     - -329.3 ps and -91.7 ps at SS, -129.2 ps hold at FF
     - -320.3 ps and -104.6 ps at SS, -106.9 ps hold at FF
   * - supply netlist
     - VDD and VSS, 32 SRAM supply pins without a view
     - VDD and VSS, 8 SRAM supply pins without a view
   * - clock layer report
     - read, verdict FAIL (520.0 um off M5 and M6)
     - read, verdict FAIL (273.0 um off M6 and M7)
   * - model against the level, with the grade's derates
     - verdict FAIL: setup up to 116.9 ps (SS), 82.3 (TT), 75.3 (FF) optimistic, hold up to
       88.5, 63.5, 49.8 ps
     - verdict FAIL: the AXI4-Lite ports have no arc in the models; other ports as below

The top's models carry no timing arc for any of the 124 AXI4-Lite port bits, which the level
times against the generated ``ctl_clk`` (their pins are in the models with a capacitance only).
Time that port from the top's netlist and SPEF, or hold it to the budgets of "Port budgets".

For the other ports of the top, the slow model was compared with flat timing of top run 24 with
the routed partition, every net annotated, per port group (``scripts/check/model_flat.py`` on
the read-back's ``model_ports_slow.txt`` and flat timing's ``port_slack.txt`` of mode func):

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - check
     - the level's own timing against flat timing
     - the model, with the grade's derates, against flat timing
   * - input setup
     - within -2.5 to +64.7 ps; the 64 ps on the result inputs, which end in the partitions
     - 89.4 to 147.4 ps optimistic (``scan_in``)
   * - input hold
     - within -4.9 to +54.8 ps
     - 73.1 to 172.1 ps optimistic (``ctl_rst_n``)
   * - output setup
     - within -6.8 to +9.8 ps
     - -12.5 to +2.4 ps
   * - output hold
     - within -10.7 to +21.1 ps
     - 10.6 to 28.2 ps optimistic

The level's own timing reads the partition through the partition's model, so its result inputs
inherit that model's optimism. The outputs of the top's model agree with flat timing within
12.5 ps for setup once derated; its input constraints and its hold are optimistic by up to
172 ps, so they do not yet agree with the budgets in the sense that a chip timed on them would
see every miss. Until the models carry their checks' derates, time the block flat or add the
margins of ``model_ports_CORNER.txt``.
