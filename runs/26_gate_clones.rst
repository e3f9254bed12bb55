Run 26: clock gates cloned by register cluster, and a built trunk
=================================================================

Run 26 changes only the partition's clock tree stage (``scripts/flow/cts.tcl``) and runs it, the
global route and two detailed passes on the stitched placement of run 22. Two things changed.

- Each clock gate is cloned once for every cluster of about 32 of its registers (nearest-centre
  clusters seeded along the longer side of the registers' box) and each copy is placed at its
  cluster's centre. The 36 gates of the RTL become 288 (252 copies), each driving a local tree
  of two levels.
- The tree from the ``clk`` pin is built by the script: a BUFx24 at the pin, one in the row gap
  between bank rows 3 and 2, and the root in the gap between rows 2 and 1, beside the middle
  macro columns (186.4, 124.2 um). The root drives four group buffers in the two channels
  (clock gates and free registers of each half), and the tree builder grows a tree from each
  group buffer and from each gate's output, listed by name.

The balancing, the SRAM clock pins and the repairs after the tree are as in run 22. Both stages
ran with SIMD_BUILD pointing at a folder of their own::

    SIMD_BUILD=DIR openroad -exit scripts/flow/cts.tcl
    SIMD_BUILD=DIR openroad -exit scripts/flow/global_route.tcl

Why
---

In run 22 every register was clocked 526 ps after the pin on average at the tree stage (slow
corner, placement parasitics), against about 330 ps that the 595 ps target leaves the
partition. The tree builder's own root stood at the centre of the sinks and reached the pin
through three wire repair buffers (140 ps to the root's output). Each gate's 256 registers
spread over half the die, so every gated tree was four levels deep behind its gate, and the
slowest of them set the balancing target (517.6 ps), to which 1,265 buffers delayed the rest.

With the trunk alone (gates not cloned), the target fell to 477.6 ps. The slowest leaf nets
were then those of the store data gate, whose registers lie 100 um from it, and of the bank 1
write gate, whose registers reach both edges of the die.

Results
-------

Figures from an sta session on each database at the slow corner. The tree stage's figures use
placement parasitics with the clock wires estimated on M5, and the global route's use its own
parasitics.

==========================================  ====================  ====================
figure                                      run 22                run 26
==========================================  ====================  ====================
clock gates                                 36                    288
balancing target (98% of leaf net means)    517.6 ps              435.6 ps
balancing buffers                           1,265                 493
register and SRAM arrival, tree stage       490.6 to 558.5 ps     413.1 to 466.5 ps
mean arrival, tree stage                    526.3 ps              438.2 ps
mean arrival, global route                  554.1 ps              468.2 ps
5% to 95% of arrivals, global route         526.5 to 590.2 ps     441.1 to 491.8 ps
enable to gate setup skew (tree stage)      338.8 ps              200.4 ps
cell area after the tree stage              42,983 um2 (57%)      42,451 um2 (56%)
global route overflow                       1,915                 1,357
global route wire length                    3,196,145 um          3,165,167 um
setup and hold, func, global route          -218.7 ps, -143.1 ps  -256.2 ps, -137.1 ps
slew violations, global route               2,615                 2,404
==========================================  ====================  ====================

The tree stage's log::

    cts: 252 clock gate clones
    cts: group east_free, 1234 clock pins
    cts: group east_gates, 151 clock pins
    cts: group west_free, 2204 clock pins
    cts: group west_gates, 137 clock pins
    cts: 0 wire repair buffers on the trunk
    clock balance round 1: 1284 nets, mean arrival 318.5 to 443.5 ps, target 435.6 ps
    clock balance: 493 buffers, mean arrival 415.2 to 462.6 ps

The worst setup path on the global route is a relay feedthrough (``ret_mask[5]`` to
``rly_ret_out[517]``) with two detoured nets of 228 and 137 ps, as in run 22's output setup
misses, and not a clock path.

Variants tried
--------------

Each was judged by the balancing target at the tree stage, before the repairs.

==============================================================  ========
variant                                                         target
==============================================================  ========
trunk and four groups, gates not cloned                         477.6 ps
clones of 32, with a hub buffer in each channel                 425.7 ps
clones of 32, root at the middle columns' shared edge           409.7 ps
clones of 32, root at the west edge of the middle columns       431.2 ps
clones of 32, root at the east edge (this run)                  435.6 ps
clones of 16 as ICGx4 driving their registers directly          443.1 ps
==============================================================  ========

The root at the shared edge of the two middle columns stands in the blocked gap, so the
legalizer moved it 33 um east after the balancing had been measured; its 409.7 ps was measured
before that move and is not kept. The root is now placed where it stays. With the root at the
west edge the south-east gates came last, and at the east edge the south-west ones, so the
last 25 ps of the target follow the tree builder's topology rather than the root's place.

Detailed route and extraction
-----------------------------

The global route was then routed in detail without the repair on the global route, with two
passes on 14 threads as in run 22, and finished to a database and SPEF::

    SIMD_BUILD=DIR ROUTE_FROM=10_global_route ROUTE_PASSES=2 openroad -exit scripts/flow/route.tcl
    SIMD_BUILD=DIR SIMD_ROUTED=10_route openroad -exit scripts/flow/finish.tcl

::

    [INFO DRT-0199]   Number of violations = 67148.
    [INFO DRT-0199]   Number of violations = 17522.
    [INFO DRT-0267] cpu time = 10:05:46, elapsed time = 00:49:16, memory = 42787.05 (MB), peak = 47744.71 (MB)
    [route] done in 5375 s

The clock figures below come from one sta session on each final database with the SPEF of its
finishing stage, both corners loaded and the functional constraints, reading each register's
and SRAM's latest clock arrival. The same session gives run 22's setup miss as its sign-off run
did (-295.2 ps).

==========================================  ====================  ====================
figure, routed                              run 22                run 26
==========================================  ====================  ====================
router violations, first pass               70,580                67,148
router violations, second pass              19,577                17,522
of them in the two channels                 16,263                14,645
router shorts                               not counted           2,722
antenna violations                          not counted           0
mean register and SRAM arrival              571.5 ps              389.4 ps
5% and 95% of arrivals                      543.4, 611.1 ps       351.5, 422.9 ps
earliest and latest arrival                 520.2, 735.4 ps       336.1, 574.6 ps
enable to gate setup skew                   387.8 ps              275.0 ps
setup and hold, func                        -295.2 ps, -129.0 ps  -287.0 ps, -140.2 ps
==========================================  ====================  ====================

The routed tree of run 26 is 79 ps faster than its global route's estimate (468.2 ps), where
run 22's was 17 ps slower than its own (554.1 ps). The cause has not been examined. A few
registers arrive late: the latest, ``u_bank3.take_result[8]`` at 574 ps, sets the setup
skew, and the 5% to 95% range is 71 ps.

Sign-off timing
---------------

``signoff run --only clocks,slack -j 8`` ran on run 26's final database through a copy of
``signoff/vrf_simd.toml`` that names it (the copy is not kept, and its name matches no row of
``signoff/pending``, so the verdict reads FAIL where the project's configuration reads OPEN)::

    FAIL  slack   26 of 36 items passed, 790 s
          fail output_setup/func/SS: -0.28703 ns, ret_mask[5] to rly_ret_out[517]; 222 of 3474 endpoints miss
          fail setup/func/SS: -0.26857 ns, debug_lane[2]$_DFF_P_/QN to u_sequencer.dbg_rdata[6]$_DFFE_PP_/D; 186 of 29820 endpoints miss
          fail hold/func/SS: -0.11258 ns, u_bank3.g_row[0].g_slot[0].east[34]$_DFF_P_/QN to u_bank2.take_stage[25]$_DFF_P_/SI; 123 of 29820 endpoints miss
          fail hold/func/FF: -0.13917 ns, u_bank2.g_row[0].g_slot[2].east[80]$_DFF_P_/QN to u_bank2.take_self[9]$_DFF_P_/SI; 866 of 29820 endpoints miss

=============================  ===========================  ===========================
sign-off slack                 run 22                       run 26
=============================  ===========================  ===========================
setup, func, SS                -295.2 ps, 427 endpoints     -268.6 ps, 186 endpoints
output setup, func, SS         -203.0 ps, 211 endpoints     -287.0 ps, 222 endpoints
hold, func, SS                 -102.7 ps                    -112.6 ps, 123 endpoints
hold, func, FF                 -128.8 ps, 2,507 endpoints   -139.2 ps, 866 endpoints
=============================  ===========================  ===========================

The worst output path is the relay feedthrough that the global route detoured (above). Hold
misses at FF fell to a third, and the worst of them are scan links between staging registers.

The clocks check of the same run was stopped unfinished after about an hour, to end the
session (it took 96 minutes in run 22's full sign-off run), so run 26 has no sign-off figure
for port register skew, insertion or clock slew.

Not done
--------

Run 26 has no full sign-off run, no repair on the global route or after routing, and no layout
picture. The top has not been rebuilt on it. The mean arrival of 389 ps is still about 60 ps
over the partition's share of the insertion, and the late registers have not been examined.
Before routing, the trunk takes about 150 ps from the pin to the group buffers' inputs, the
group trees five levels to the gates, and the local trees two more. The next steps are fewer
levels in the gate trees (the gates as the only sinks of their own builder run, with wider
clusters), the late registers, the repairs, and a full sign-off run.
