Run 28: scan chains stitched by clock group
===========================================

Run 28 changes only the partition's scan stitching (``scripts/flow/scan_stitch.tcl``). It
stitches, builds the tree and routes globally on the placement of a clean checkout of af5da79
(run 27's flow), and compares the result with that checkout's own stitch, tree stage and global
route, which used the old script on the same ``7_place.odb``. The new stages ran in a folder of
their own::

    SIMD_BUILD=DIR openroad -no_init -exit -threads 4 scripts/flow/scan_stitch.tcl
    SIMD_BUILD=DIR openroad -no_init -exit -threads 4 scripts/flow/cts.tcl
    SIMD_BUILD=DIR openroad -no_init -exit -threads 4 scripts/flow/global_route.tcl

``common.tcl`` sets 8 threads, which overrides ``-threads``, so these sessions were held at 4
by redefining ``set_thread_count`` ahead of each script. The reference stages ran on 8 threads.

The partition has 12,654 scan flops in 40 chains of 316 and 317.

Cause
-----

The tree stage clones each clock gate once for every cluster of about 32 of its registers,
and the root drives four branches, the clock gates and the free registers of each half. With
chains ordered by location alone, neighbouring flops of different gate copies and of the free
trees shared a chain, so 7,991 of the 12,614 links between flops joined two clock groups.

``scripts/check/scan_links.tcl`` classes each link by the leaf net and the clock group of its
two flops, and with ``CHECK_TIMING`` set times the scan inputs as the tree stage does (both
corners, scan controls free, placement parasitics, clock wires on M5)::

    CHECK_ODB=DIR/9_cts_tree.odb CHECK_TIMING=1 openroad -no_init -exit scripts/check/scan_links.tcl

On the balanced tree before any repair (``9_cts_tree.odb``) of the reference it reads::

    scan_links: same_leaf     3289 links,      0 miss hold,      0 under 10 ps, worst 15.0 ps
    scan_links: same_group    1334 links,    164 miss hold,    513 under 10 ps, worst -31.6 ps
    scan_links: cross_group   7991 links,   2046 miss hold,   6069 under 10 ps, worst -48.0 ps

So a link within one leaf net never came within the hold repair's 10 ps margin, while three
links in four between clock groups did. The misses reach 48 ps. The hold repair
then found 12,674 endpoints and left 10,164 hold cells, of which 5,531 feed only scan inputs,
1,175 feed scan inputs and logic, and 3,458 feed no scan input. So the links between clock
groups caused most of the hold cells, but a third of all hold cells served functional paths
and SRAM inputs.

Fix
---

The stitch now groups the flops as the tree will clock them. It repeats ``cts.tcl``'s
clustering of each gate's registers (seeds along the longer side of their box, ten rounds by
nearest centre, clusters of 32), so each group is one gate copy. The 288 groups and the 287
links between clock groups that the stitch predicted were exactly those counted on the tree.
The free flops of each half are grouped in clusters of the same size, which only keeps each
stretch of a chain compact, since the tree builder forms its own leaf clusters of them.

The groups of each of the root's four branches are taken together, along a path through
their centres. Each group's flops are ordered in bands from the end of the group before it,
and both paths are then shortened by reversing stretches of them while that gains. The
joined order is cut into the 40 chains at the same lengths as before. Ports, chain count,
reset stage rule and every check of the script are unchanged.

A chain is now a compact stretch, so its ends lie wherever the stretch starts and stops.
Its port wires are therefore about three times as long, and the scan wire between flops grows
by half.

Results
-------

Stitch and tree stage, the reference against run 28. Hold counts before repair come from
``scan_links.tcl`` on ``9_cts_tree.odb``, the figures after the stage from the same kind of
sta session on ``9_cts.odb`` with the scan controls free, and the cell counts from
``scripts/check/cell_classes.tcl``.

==================================================  ====================  ====================
figure                                              by location           by clock group
==================================================  ====================  ====================
links between clock groups                          7,991                 287
most such links in one chain                        247                   14
links within one leaf net                           3,289                 9,485
longest chain                                       317                   317
scan wire between flops                             35,374.9 um           55,195.3 um
wire from and to the scan ports                     6,961.9 um            18,954.6 um
links over 20 um, longest link                      127, 236.1 um         209, 134.8 um
scan inputs under 10 ps hold, before repair         6,582                 711
scan inputs missing hold, before repair             2,210                 210
endpoints found by the hold repair                  12,674                6,725
hold TNS at the start of the repair                 -127,498.0 ps         -103,491.8 ps
slew repair buffers after the tree                  1,254 in 429 nets     1,598 in 537 nets
hold cells                                          10,164                5,244
of them HB4xp67, BUFx2 and BUFx4                    9,842, 321, 1         4,963, 280, 1
of them feeding only scan inputs                    5,531                 694
hold cell area                                      1,028.0 um2           527.0 um2
cells after the tree stage                          142,508               137,932
design area after the tree stage                    42,503 um2 (56%)      42,044 um2 (55%)
placement wire length after the tree stage          2,614,917.5 um        2,639,049.4 um
hold endpoints missing after the stage, scan free   64                    28
hold TNS after the stage, scan free                 -1,000.5 ps           -455.2 ps
setup and hold after the stage (stage log)          -28.38 ps, -52.92 ps  -28.35 ps, -29.31 ps
==================================================  ====================  ====================

The stage log's last hold figure is read with the scan controls held, and the worst hold
endpoint with them free is ``scan_en`` at 22 flops' SE pins (-48.7 ps) in both runs, which the
stitch does not touch. After the stage, one scan input misses hold in run 28 against 36 in
the reference, most of those at the chains' first flops.

Fewer hold cells on scan links also leaves more functional loads to be repaired on their own.
1,175 hold cells of the reference fed scan inputs and logic together, against 52 in run 28, and
the cells that feed no scan input rose from 3,458 to 4,498.

Global route
------------

==========================  ====================  ====================  ====================
global route                by location           by group, first       by clock group
==========================  ====================  ====================  ====================
overflow                    1,544                 1,751                 1,710
wire length                 3,182,176 um          3,220,917 um          3,209,356 um
setup, scan free            -1,446.66 ps          -1,396.02 ps          -1,572.58 ps
hold, scan free             -95.15 ps             -392.89 ps            -442.01 ps
hold endpoints missing      1,481                 1,141                 1,116
slew violations             2,586                 2,644                 2,706
==========================  ====================  ====================  ====================

The middle column is a first version of the order, with band ordering alone, whose scan wire
was 64,328.7 um between flops and whose tree stage left 5,277 hold cells. The hold endpoints
come from an sta session on each global route database, with the scan controls free. The worst
hold path of the first version runs into ``u_bank2.take_result[11]`` through an upper clock net
that the router detoured, ``clknet_4_0__leaf_clk_east_free``, whose guides span about 800 um
against 413 um in the reference. That clock arrives at 772.8 ps at the fast corner, against
about 300 ps for its neighbours::

         7  104.8   13.0   27.8  272.1 ^ clkbuf_4_0__f_clk_east_free/Y (BUFx16f_ASAP7_75t_SL)
         6    8.3   74.3  498.6  770.7 ^ clkbuf_leaf_114_clk_east_free/Y (BUFx16f_ASAP7_75t_SL)

With the final order the router detoured the same net again (guides of about 863 um, 502 um of
them on M5 against 280 um in the reference), and the worst hold path, from
``u_bank3.take_stage[11]`` to ``u_bank2.take_stage[13]/SI``, misses by 442.0 ps for the same
reason. The net runs north to south on M5 in the east channel, from its driver at (233.9,
156.7) to leaf buffers 24 um from the south edge, across the band 50 to 100 um from that edge
where the overflow grew most, nearly all of it vertical. The longer scan wires add vertical
demand there, the port wires from the ports at the south middle to chain ends across the die
among them. Which nets pushed the clock net off its path was not examined.

So the new order halves the hold cells at the tree stage, and costs 166 more overflow and one
detoured upper clock net on the global route. Hold endpoints that miss on the global route
still fall from 1,481 to 1,116. The worst setup path of run 28's global route is a shift path
timed at the functional period, from ``scan_en`` to the enable of
``u_bank1.u_gate_write_west.u_icg`` (-1,572.6 ps). The reference's worst setup path was not
read.

Checks
------

The stitch's own checks passed (40 chains, 12,654 of 12,654 flops, longest chain 317, no chain
ending on a reset stage, placement legal). ``scripts/check_floorplan.tcl`` passes on the
stitched database with the same report as the reference. The partition part of the scan shift
check (``SCAN_LEVEL=partition scripts/check/scan_shift.sh``) passed 40 of 40 chains in 365
clocks. An early sign-off run on the stitched database passed sdc, constrained and exceptions,
and failed placement on ``tapped_rows`` (2.37% of rows over 30 um from a tap), exactly as on
the reference's stitched database, so that miss comes from placement.

``scan_links.tcl`` was seen to fail without ``CHECK_ODB``, on the unstitched placement (no link
traced) and on a stitched database before the tree (3,438 free flops in no clock group).

Not checked
-----------

The top's part of the scan shift check needs the top's build and was not run. No detailed
route, repair after routing or sign-off timing ran on run 28, so its hold figures rest on
placement and global route parasitics. Whether the clock net stays detoured in
detailed routing, and whether chains that keep their ends nearer the ports (grouping flops
by clock group within the old location columns, for instance) keep most of the gain without
the extra overflow, is not known. The top has not been rebuilt on run 28.
