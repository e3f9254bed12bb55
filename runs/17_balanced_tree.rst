Run 17: balanced SLVT clock tree and global route passes
=========================================================

Run 17 starts from the placed and stitched database of run 16 (same netlist, floorplan, grid
and placement) and changes the clock tree stage and the global route. The tree is built from
SLVT buffers and then balanced by the project's own step in ``scripts/flow/cts.tcl``, and the
global router runs overflow passes, which run 16 did not.

Clock tree
----------

Measured on the run 16 placement at the slow corner, with placement parasitics and M5 wire
resistance for the clock, before repair (scratch runs of the tree step alone, then the tree
stage of run 17):

::

    run 16 tree, LVT      ungated 395.0 to 556.2 ps, all flops and SRAMs 343 to 556 ps
    SLVT tree             ungated 357.9 to 501.8 ps, mean 410.5; all 307.1 to 501.8 ps
    clock balance: 56 upper nets gave their registers a leaf buffer
    clock balance round 1: 1480 nets, mean arrival 328.8 to 463.8 ps, target 447.7 ps
    clock balance round 1: 1068 buffers inserted
    clock balance round 2: 1480 nets, mean arrival 405.5 to 473.0 ps, target 447.7 ps
    clock balance round 2: 134 buffers inserted
    clock balance round 3: 1480 nets, mean arrival 414.8 to 473.0 ps, target 447.7 ps
    clock balance round 3: 31 buffers inserted
    clock balance: 1233 buffers, mean arrival 432.2 to 473.0 ps
    run 17 tree           ungated 430.7 to 474.9 ps, mean 447.3; SRAMs 440.4 to 472.5 ps;
                          all flops and SRAMs 428.1 to 497.8 ps

The tree builder's option ``-balance_levels`` gave the same arrivals at the ungated flops, the
clock gates and the SRAMs as the tree without it. The spread that
the builder leaves lies between branches, not within leaf nets (at most 35 ps within one), and
56 upper nets drove a few registers directly, 55 to 85 ps ahead of the target.
Those registers now get a leaf buffer of their own, and each branch is then delayed at its
highest node by chains of LVT buffers.

After repair (``9_cts.log``):

::

    [INFO RSZ-0046] Found 14649 endpoints with hold violations.
        final |     944 |      18 |            0 |    +3.0% | -59.290 | -2335.786 | u_sequencer.reset_stage$_DFF_P_/SE
    worst slack max -11.21
    worst slack min -47.08
    Design area 42008 um^2 58% utilization.
    floorplan_figures: 132708 standard cells without taps and fillers, 9245 of them SLVT
    slvt_share: 7.0% (limit 35%) PASS

Hold repair needed 18 buffers and 944 resizes, against 148 buffers and a worst of -100.5 ps in
run 16. The worst hold left is on ``scan_en`` into a flop's SE pin, with the scan controls free.

Global route
------------

Twelve overflow passes, with a congestion report every second pass. The overflow summed over the
congestion report (every overflowing edge, 20,000 at most; run 16's report was cut at that cap):

::

    run 16, no pass       more than 53,417 (report cut at 20,000 edges)
    run 17, pass 2        27,516 on 15,679 edges
    run 17, pass 4        24,625 on 14,972 edges
    run 17, pass 6        19,887 on 14,512 edges
    run 17, pass 8        22,096 on 14,499 edges
    run 17, pass 10       17,904 on 13,743 edges

After the twelfth pass the router took the non-default rule off four clock nets and started
twelve more passes, and after those off four more and started again, at about four minutes a
pass on one core. The second round's reports read 21,224, 18,626, 17,678 and 17,717 (passes 4
to 10), and the third round's first 18,947. Run 18, the same flow from the grid stage on, with the SRAM grid's
narrower halo, read 16,905 after ten passes and 18,643 after eight of its second round. Run 17
was stopped in its third round, two and a quarter hours in, and run 18 in its second, so
neither has a global route database or a detailed route.

Diagnosis
---------

The passes halve the overflow within about ten passes and then stall near 17,000 to 19,000, in
the same lower channels. Further rounds only strip the clock nets' non-default rule and cost
three quarters of an hour each. The global stage is left at twelve passes until the tree is
built without that rule, which ends the rounds. What remains is a capacity miss of the
channels between the macro columns, which the floorplan must answer (wider channels or the
banks' staging moved off the channels' lower half), not more passes.

Run 18: global route with the clock rules dropped
-------------------------------------------------

Run 18 repeats run 17 from the grid stage on, with the SRAM grid's narrower halo, and its global
stage takes the non-default rule off the 113 clock nets that carry one (the balancing buffers'
nets inherit it) before ten passes. The router then ends after its ten passes:

::

    global_route: non-default rule taken off 113 clock nets
    M2             1213532        767127           63.21%             5 /  1 / 511
    M3             1705906       1311735           76.89%             1 /  7 / 6369
    M4             1320843        883723           66.91%             5 /  1 / 871
    M5             1733647       1132569           65.33%             1 /  6 / 9172
    M6             1372740        790115           57.56%             5 /  1 / 2295
    Total          7346668       4885269           66.50%            17 / 16 / 19218
    [INFO GRT-0303] Global routing runtime = 00:47:37
    worst slack max -1567.84
    worst slack min -103.59

The router's total overflow falls from 94,462 (run 16) to 19,218. The setup figure is timed
with the scan controls free, as the tree stage's first report is (-1,010.7 ps there), so it
includes shift paths at the functional period and is not a functional figure.

Not run
-------

Detailed routing, the finishing stage and sign-off of run 17 and run 18. Run 18's global route
database is the start of the next detailed route.
