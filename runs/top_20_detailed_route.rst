top_20: the top of run 19 routed in detail, and its sign-off run
==================================================================

Top run 20 routes in detail the global route of top run 19 (20,028 overflow, partition of run
22 at its tree stage) with ``scripts/top/detail_route.tcl``, finishes it with
``scripts/top/finish.tcl``, and signs it off against the routed partition of run 22 (its own
abstract, GDS and one-corner timing views)::

    make route-top finish-top PARTITION_DIR=build/simd_snap22 THREADS=8

``build/simd_snap22`` holds the tree-stage database of run 22 that the top's views came from,
and a link to the routed partition's GDS, which the finishing stage merges.

Detailed route
--------------

Two router passes on eight threads took 1 h 46 min, with a peak of 27.7 GB:

::

    [INFO DRT-0199]   Number of violations = 120192.
    [INFO DRT-0199]   Number of violations = 95995.
    [INFO DRT-0267] cpu time = 13:21:08, elapsed time = 01:46:30, memory = 23737.66 (MB), peak = 27666.15 (MB)

Top run 17 left 200,550 after two passes over a global route with 57,537 overflow. Of the
44,393 markers that the router's report lists (it keeps 10,000 of each type), 41,949 lie in the
east strip, 1,766 over the partitions, 553 in the west strip, 98 in the channels and 27 in the
north and south margins. The east strip, 58 um wide beside the link stage, is now nearly all
that is left.

Sign-off run
------------

``signoff run signoff/vrf_top.toml -j 6 --only`` with every check but ``drc``, under a limit of
28 GB of address space so that the LVS trace, which needed 47 GB in top run 17, fails on its
own instead of stopping the machine. The DRC check ran as a run of its own (below).

The first try stopped on the structure check: 160 loops through the scan output gates, and 160
scan outputs with drivers that could fight. The nets from the partitions' scan outputs had kept
the names of the top's ``scan_out`` ports when the ports were moved to the gates, and the
Verilog netlist joined each to its port. The finishing stage now renames such nets (160 on this
run) and the run was started again on the new netlist. The scan stitching names them apart from
the start, for the next top run.

::

    PASS  lock, size, structure, design, placement, grid, equiv, bench, crossings, coverage, rtl,
          gatesim, parasitics, corners, macros, power, mutants, exceptions, constrained, sdc
    OPEN  electrical   fail slew/func/SS: 842 pins over; worst _20135_/C 0.2347 ns (at most 0.1)
                       fail port_buffers: 172 ports meet logic with no buffer or pad between: scan_out[0] ...
    OPEN  slack        fail setup/func/SS: -0.90139 ns, u_simd1/dbg_rdata[13] to u_debug.bridge_rdata[13]
                       fail hold/func/SS: -0.26939 ns, scan_in[161] to u_control.drop_count[48]/SI
                       fail hold/func/FF: -0.19415 ns, res2_data[492] to u_simd2/res_data[492]
    OPEN  ir           fail drop/VDD: 3.3566 % (at most 1.3), 23.5 mV at u_sgpr.u_sram3.u_macro
                       fail drop/VSS: 3.6867 % (at most 1.3), 25.8 mV at u_sgpr.u_sram3.u_macro
    OPEN  clocks       fail port_skew/func/SS/clk: 0.064956 ns (at most 0.0625), u_issue0.op_nsrc[0]
                       fail slew/func/TT: 108.19 ps (at most 60), u_issue0.op_nsrc[0]

Diagnosis
---------

- The top's tree was balanced against the partition's tree stage (310 ps from its ``clk`` pin
  to its registers, placement parasitics). The routed partition takes 526 ps at the slow
  corner, so every partition register is clocked about 216 ps later than the top assumed. Data
  from the partitions to the top (``dbg_rdata`` to the debug bridge) then misses setup by 901
  ps, and data into them (``res*_data``) misses hold. Flat timing shows the same spread (below).
  The top must be rebuilt on the routed partition's views, and the partition's own insertion
  must come down, since 526 ps of the 595 ps target leaves too little for the top's trunk (283
  ps to the partitions' pins in this run).
- Port register skew fell from 226.0 ps (top run 17) to 65.0 ps: the divider's toggle register
  is now balanced with the other port registers. One issue register is over by 2.5 ps.
- The scan outputs have no port buffer: ``buffer_ports`` leaves them alone, since ``test_mode``
  holds them constant in the constraints. The scan stitching now puts a buffer of its own
  between each gate and its port (tried through global placement, not yet in a routed top).
- The IR drop is the west strip's SGPR macro again (top run 17: 3.6% and 4.7%).

Own checks on the routed top
----------------------------

``scripts/check/floorplan_figures.tcl`` and ``scripts/check/clock_layers.tcl`` with
``CHECK_LEVEL=vrf_top``:

::

    slvt_share: 0.4% (limit 35%) PASS
    channel_u_simd0_u_simd1: 7.968 um (vertical channel, limit 8 um) PASS
    channel_u_simd0_u_simd2: 7.944 um (horizontal channel, limit 8 um) PASS
    clock_layers: FAIL: 2 of 327 clock nets have no routed wire
    clock_trunk_off_layer: 89.712 um on 19 nets (limit 0 um outside M6, M7 and pin access) FAIL

The two clock nets without a wire are leaf nets of the west tree whose buffers had lost every
register to a nearer leaf. The tree stage now removes such buffers (tried on the placed top of
run 19: five buffers removed instead of three, insertion and slack within 1.1 ps). The longest
piece off M6 and M7 is the divider's own clock net (35.8 um, 31.1 um of it on M5).

Flat timing of both levels
--------------------------

``scripts/check/flat_timing.sh`` on the final netlists and SPEF of top run 20 and partition run
22, each mode and corner in a session of its own (1,723,077 instances), 24 of 60 items fail:

::

    func  slow setup_wns_ps                     -859.9  >=0        FAIL
    func  slow hold_wns_ps                      -235.2  >=0        FAIL
    func  slow clk_insertion_ps                 1014.0  <=595      FAIL late min 569.4 mean 821.0 over 55819 registers, 68 memories
    func  slow clk_skew_ps                       444.5  <=100      FAIL
    func  slow ctl_clk_insertion_ps              861.2  <=700      FAIL
    func  slow ctl_clk_skew_ps                     9.4  <=100      PASS
    func  fast setup_wns_ps                       17.3  >=0        PASS
    func  fast hold_wns_ps                      -135.2  >=0        FAIL
    func  slow parasitics                  32352/77264  0/0        FAIL unannotated/partial drivers, 2634 without loads, 2499480 SPEF warnings

The latest ``clk`` arrivals are the partitions' registers (``u_simd2/u_bank1.write_east[156]``
at 1,014 ps), the earliest the top's link registers, which is the 216 ps that the top's tree
did not allow for, on top of the partition's own 154 ps of port register spread. ``ctl_clk``
follows ``clk`` at the top's registers by the divider's delay, 861 ps against 700. The stitched
parasitics still leave the partitions' port drivers unannotated, as in top run 17, so the flat
figures are not final either. The first try of this check was started through ``make
flat-timing``, whose prerequisites would have routed the partition again, and was stopped; the
script was then run directly.

LVS and DRC
-----------

The LVS trace stopped with ``MemoryError`` under the 28 GB limit, as it did on top run 17
without one (47 GB resident). It was tried again on the same GDS with 48 GB of swap and an
88 GB limit, as ``signoff run signoff/vrf_top.toml -j 1 --only lvs`` with its own ``--out``.
It grew to 40 GB resident within an hour and stopped after 3,458 s in its connection step,
which holds a mask over every traced shape for each pin::

    OPEN  lvs   5 of 6 items passed, 3458 s
          error run: signoff itself failed (MemoryError((19042357,), dtype('bool')))

The item stays listed as a fault of the command.

The DRC check ran as ``signoff run signoff/vrf_top.toml -j 11 --only drc`` with its own
``--out``. Earlier starts had been stopped to free the machine, the first after 65 windows on
four cores. This one exported and cut the GDS into 759 windows in about 37 minutes on one core,
and took 7,066 s in all::

    OPEN  drc   3 of 22 items passed, 7066 s
          note: the deck ran on 759 of the die's 3795 windows; --seed draws others
          note: 390703 markers lie in 20 rules that stock blocks break too, and are not judged

The GDS matches the database (``gds/wires`` and ``gds/cells`` pass), and 19 rule items fail
with 10,898 markers. They follow the router's markers: 9,662 lie in the east strip (x above
627 um), most of the rest at its edge, and 75 in the west strip.

======================  =======  ===========
rule                    markers  east strip
======================  =======  ===========
M4.S.2                  3,435    3,110
M5.S.2                  1,814    1,736
V4.S.1-2-3              1,232    1,143
M4.AUX.3                1,185      919
M4.S.1                  1,032      778
V6.S.1-2-3                474      358
V5.S.1-2-3                461      427
M6.S.2                    418      414
M7.S.2                    314      308
ten other rules           533      469
======================  =======  ===========

The V6 markers are the router's. The grid's M6 to M7 vias already use a cut pitch of 0.078 um,
and the partition and channel markers of that rule lie at the strip's edge, near x = 626 um.

Recorded figures
----------------

The sign-off run above was made without ``--record``, so its record check found no row for
``vrf_top`` in ``runs/signoff.csv`` and stopped with an error. ``signoff run --only
bench,size,placement,power,slack,parasitics --record`` on the same database then wrote the top's
nine main figures there (setup -0.90139 ns, hold -0.26939 ns, cell area 7,642.3 um2, and power
570.8 mW with each partition at the 133.8 mW of its own run).
