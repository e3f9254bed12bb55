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
