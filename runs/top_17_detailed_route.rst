top_17: detailed route, GDS and first sign-off run of the top
=============================================================

Top run 17 routes in detail the global route of top run 16 (57,537 overflow after ten passes)
with the detailed stage ``scripts/top/detail_route.tcl``: fillers of every flavour, then two
router passes on six threads. The finishing stage then writes the final database, netlist, DEF
and SPEF, and merges the run 16 partition's GDS into the top's. It is the first GDS of the top.

What the tools said
-------------------

::

    [INFO DRT-0078]   Complete 13156 pins.
    [INFO DRT-0195] Start 0th optimization iteration.
    [INFO DRT-0199]   Number of violations = 331150.
    [INFO DRT-0199]   Number of violations = 200550.
    [INFO DRT-0267] cpu time = 18:12:47, elapsed time = 03:13:56, memory = 24214.71 (MB), peak = 26168.84 (MB)
    [INFO ANT-0002] Found 0 net violations.
    finish: renamed 44 cells that shared a net's name
    finish: wrote build/top_r15/final.gds

Of the 57,606 markers that the router's report lists (it keeps 10,000 of each type), 37,764 lie
in the east strip, 16,556 over the partitions, 1,976 in the channels, 1,289 in the west strip and
21 in the north and south margins. Over the partitions only M7 is free, so those markers sit
at the partitions' pin rows and at the M7 crossings to them.

The clock layer report on the routed top (``scripts/check/clock_layers.tcl``):

::

    clock_trunk_off_layer: 128.898 um on 22 nets (limit 0 um outside M6, M7 and pin access) FAIL
    clock_pin_access: 144.959 um in 379 pieces at pins, longest 1.782 um (allowed up to 2.0 um per pin) INFO

Diagnosis
---------

The east strip holds the link stage, where the two row return buses and the store buses of
all four partitions meet the memory and LDS ports. The global route of top run 16 put about
40,000 of its overflow between x = 550 um and the east edge, at y = 200 to 300 um, where the
horizontal channel meets the strip. The detailed router cannot clear a region that the global
router left over capacity. The next top run spreads the link stage along the strip, with the
north partitions' buses served from its north half and the south partitions' from its south
half, and is judged at global route first.

The first sign-off run of the top stopped its rtl, structure, crossings and equivalence checks
on the netlist: the clock tree stage names each of its 44 buffers after the net that it drives,
and Yosys cannot read a Verilog netlist with a cell and a wire of one name. The finishing stage
now renames those cells. The run also failed grid/fed, since the configuration named no power
sources, and structure on the six AXI4-Lite protection inputs, which the specification says are
ignored. The configuration now includes the bump model and allows those inputs, and the run
was started again.

First sign-off run of the top
-----------------------------

``signoff run signoff/vrf_top.toml -j 4`` on the GDS and database of top run 17, with the run 16
partition's abstract, GDS and timing views. The run was stopped after 80 minutes, with 50 of its
726 DRC windows done and the routing and mutant checks unfinished, so those checks have no
result. The LVS check stopped on a memory error of the command itself:

::

    PASS  lock, size, structure, placement, design, grid, equiv, coverage, bench, crossings,
          macros, power, gatesim, rtl, parasitics, corners
    FAIL  electrical   fail slew/func/SS: 2983 pins over; worst wire28690/A 0.3319 ns (at most 0.1)
    FAIL  slack        fail setup/func/SS: -0.56262 ns, u_simd1/dbg_rdata[9] to u_debug.bridge_rdata[9]$_DFFE_PP_/D;
                       1960 of 16174 endpoints miss
                       fail output_setup/func/SS: -0.8928 ns, u_simd3/scan_out[36] to scan_out[156]
                       fail hold/func/SS: -0.14212 ns, u_clock_divider.toggle$_DFF_P_/QN to
                       u_debug.bridge_rdata[8]$_DFFE_PP_/SI; 2059 of 16174 endpoints miss
    FAIL  ir           fail drop/VDD: 3.5874 % (at most 1.3), 25.1 mV at u_sgpr.u_sram3.u_macro (5.8, 23.28)
                       fail drop/VSS: 4.6686 % (at most 1.3), 32.7 mV at u_sgpr.u_sram3.u_macro (5.8, 22.896)
    FAIL  clocks       fail port_skew/func/SS/clk: 0.22598 ns (at most 0.0625), u_clock_divider.toggle$_DFF_P_/CLK
                       at 0.3467, mean 0.5726; 53 of 2762 port registers over
                       fail slew/func/TT: 75.448 ps (at most 60), u_link.grant_simd[3]$_SDFF_PP0_/CLK; 34 of 5433 pins over
    OPEN  lvs          error run: signoff itself failed (MemoryError((5537, 17263454), dtype('bool')))
                       Unable to allocate 89.0 GiB for an array with shape (5537, 17263454) and data type bool
    PASS  exceptions, constrained, sdc

The setup miss into the debug bridge is a path from the partition's debug read data, whose
output time now comes from the routed partition's own view, across the die to the west strip.
The scan outputs still leave the die in mode func (record top_15). The worst hold is on a scan
input next to the clock divider. The drop is worst at the SGPR macro in the corner of the
15.8 um west strip, where the bumps every 50 um meet the narrowest part of the grid.

Flat timing of both levels
--------------------------

``make flat-timing`` (``scripts/check/flat_timing.sh``) on the final netlists and SPEF of top
run 17 and partition run 16, each mode and corner in its own session, 1,669,569 instances:

::

    func  slow setup_wns_ps                     -738.1  >=0        FAIL
    func  slow hold_wns_ps                      -142.1  >=0        FAIL
    func  slow clk_insertion_ps                  880.5  <=595      FAIL late min 372.2 mean 763.7 over 55819 registers, 68 memories
    func  slow clk_skew_ps                       501.8  <=100      FAIL
    func  slow ctl_clk_insertion_ps              653.9  <=700      PASS
    func  slow ctl_clk_skew_ps                    15.8  <=100      PASS
    func  fast setup_wns_ps                       63.3  >=0        PASS
    func  fast hold_wns_ps                      -134.7  >=0        FAIL
    func  slow parasitics                  30800/77328  0/0        FAIL unannotated/partial drivers
    flat timing: 38 passed, 22 failed

The clock spread across the levels comes from the top's tree, balanced against clocked
partition views that gave the partition 225 ps of mean insertion, where the routed partition
has about 450 ps. The stitched parasitics leave 30,800 of 77,328 drivers without a full
annotation, so the flat figures are not final either.

The clock checks fail on the top's own tree: the clock divider's toggle register is clocked
226 ps ahead of the mean of the port registers, and 34 link stage registers in the congested
east strip see 75 ps of clock slew. The LVS check could not run: the command asked for an
89 GiB array on this 48 GB machine, so the item is listed as a fault of the command until it
can run.

LVS again with signoff 1.6d
---------------------------

``signoff run signoff/vrf_top.toml --only lvs`` on the same GDS with signoff 1.6d wrote the
layout and then grew to 47 GB resident (75 GB virtual) in its trace, until the kernel stopped it
for memory after about 50 minutes (``dmesg``: ``Out of memory: Killed process 23767 (python3)
total-vm:75250764kB, anon-rss:47060756kB``). The run printed no verdict. The item stays listed
as a fault of the command.
