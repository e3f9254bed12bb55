Run 16: bank select chains
==========================

Run 16 is the first run with the select chains of record 15: the operand stage, the store data
register and the return merge gather the four banks' data through one ``select_chain`` stage for
each bank, from bank 3 to bank 0, each kept as a module through synthesis. The floorplan and
placement are those of run 15. The clock tree stage repairs the scan links' slew after
stitching, repairs hold with the HB delay cells freed, and repairs setup with the scan controls
held, as placement does.

What the tools said
-------------------

::

    69112 3.29E+04 vrf_simd
     1536  134.369   AO21x1_ASAP7_75t_L      (one chain stage of the operand stage)
    die 286.416 x 259.200 um, core 282.096 x 254.880 um, utilization 55.9%
    [INFO GPL-0042] Number of overflowed tiles: 69955 (30.69%)
    Design area 40048 um^2 56% utilization.

Global route of the placed database, before the clock tree, no overflow passes:

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1213479        644345           53.10%             4 /  1 / 755
    M3             1707775       1237631           72.47%             0 /  7 / 58166
    M4             1321347        780171           59.04%             5 /  1 / 847
    M5             1733647       1056618           60.95%             1 /  7 / 22317
    M6             1372740        708186           51.59%             4 /  1 / 1591
    Total          7348988       4426951           60.24%            14 / 17 / 83676

Clock tree and repair:

::

    [INFO RSZ-0046] Found 13948 endpoints with hold violations.
        final |    1449 |     148 |            0 |    +3.2% | -101.338 | -10932.640 | u_bank3.take_stage[6]$_DFF_P_/SI
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    worst slack max -5.23
    worst slack min -100.46
    Design area 41976 um^2 58% utilization.

Global route after the tree, as the routing stage runs it:

::

    M3             1707775       1297619           75.98%             0 /  8 / 66597
    M5             1733647       1083661           62.51%             1 /  8 / 21713
    Total          7348993       4595015           62.53%            16 / 19 / 94462
    [INFO GRT-0018] Total wirelength: 2904046 um

Detailed route, first attempt (eight threads, two passes asked):

::

    [INFO DRT-0195] Start 0th optimization iteration.
        Completing 50% with 50049 violations.
        elapsed time = 00:31:37, memory = 39393.86 (MB).
        Completing 100% with 88487 violations.
    [INFO DRT-0199]   Number of violations = 96850.
    [INFO DRT-0267] cpu time = 11:00:59, elapsed time = 01:28:22, memory = 44346.09 (MB), peak = 46408.60 (MB)
    [INFO DRT-0195] Start 1st optimization iteration.
        Completing 20% with 96850 violations.
        elapsed time = 00:28:00, memory = 43788.73 (MB).

The routing stage asked for ``-droute_end_iter 1``, which the router takes as passes 0 and 1.
The second pass went at half the pace of the first, with the machine's memory full and 6 GB in
swap, and was stopped at 20%, since it could not have ended in time for the finishing stage and
a sign-off run. The routing stage now asks for one pass on 14 threads.

Detailed route, second attempt (14 threads, one pass), finishing and GDS:

::

    [INFO DRT-0195] Start 0th optimization iteration.
    [INFO DRT-0199]   Number of violations = 96850.
    [INFO DRT-0267] cpu time = 11:51:45, elapsed time = 01:00:28, memory = 44531.58 (MB), peak = 47756.90 (MB)
    [INFO ANT-0002] Found 0 net violations.
    Maximum resident set size (kbytes): 48903068
    [finish] done in 157 s
    -rw-r--r-- 1 root root 235131874 Dec 20 18:09 build/simd_r16/final.gds

The first pass gave the same 96,850 violations on 14 threads as on eight, in 60 minutes
against 88. Of the violations the router lists by type, shorts, metal spacing and end-of-line
keep-out each pass the report's cap of 10,000, followed by 7,535 end-of-line spacing and 4,679
cut spacing markers.

Clock layers on the routed database (``scripts/check/clock_layers.tcl``):

::

    clock_trunk_off_layer: 6620.514 um on 157 nets (limit 0 um outside M5, M6 and pin access) FAIL
    clock_pin_access: 466.302 um in 1646 pieces at pins, longest 1.998 um (allowed up to 2.0 um per pin) INFO

The routing stage holds to M5 and M6 only the clock nets that reach no register, clock gate or
SRAM. A net that drives further clock buffers as well as a few registers counts as a leaf there,
is routed with the signals, and lies above the last buffer level for the check. The routing
stage now takes the check's rule, after this run: a clock net with any load other than a
register or an SRAM is held to M5 and M6. Run 16 was routed before that change.

First full sign-off run of the partition (``signoff run signoff/vrf_simd.toml``, on the routed
database and GDS). The run was stopped after 40 minutes, while the DRC deck was still working
through its 151 windows and the slow-corner timing audits and the clock checks had not ended, so
those checks have no result:

::

    PASS  lock, size, placement, equiv, crossings, grid, corners
    OPEN  lvs          6 of 7 items passed, 617 s
            fail shorts: 4484 shorts: _12901_ to res_data[103], opd_src0[49] to res_data[44], ...
    FAIL  electrical   7 of 13 items passed, 1114 s
            fail slew/func/SS: 3134 pins over; worst _54102_/A1 0.3207 ns (at most 0.1)
    OPEN  slack        28 of 36 items passed, 1116 s
            fail setup/func/SS: -0.067212 ns, u_bank0.take_write$_DFF_P_/QN to u_return.hold_east[211]$_DFF_P_/D; 186 of 29568 endpoints miss
            fail hold/func/FF: -0.084275 ns, scan_in[22] to u_bank3.g_row[0].g_slot[1].east[22]$_DFF_P_/SI; 586 of 29568 endpoints miss
    FAIL  structure    5 of 6 items passed
            fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": test_mode
    ERROR design, bench, coverage, mutants, gatesim, rtl, macros, power, ir
            error run: the design needs Verilog: list it in "files" ...

With extracted parasitics the hold misses shrink from about 12,000 scan inputs to 586 endpoints
at the fast corner, the worst from ``scan_in`` to the first flop of a chain. The errors came
from the partition's design file, which listed no Verilog; it now lists the partition's RTL and,
for the bench, the rest of the top's RTL and the bench, and a run of lock, design, bench and rtl
alone passes. ``test_mode``, which nothing in the partition reads, is now allowed as an unread
input.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run 12
     - run 15
     - run 16
   * - synthesized cells
     - 58,183
     - 58,324
     - 69,112
   * - global route overflow before the tree
     - 179,063
     - 324,094
     - 83,676
   * - global route overflow after the tree
     - 200,569
     - not run
     - 94,462
   * - placer's overflowed tiles
     - 44.3%
     - 42.9%
     - 30.7%
   * - hold buffers
     - 19,546
     - not run
     - 148
   * - setup and hold WNS after the tree (ps)
     - -82.9, -98.1
     - not run
     - -5.2, -100.5

Diagnosis
---------

The chains took three quarters off the overflow of run 15 and more than half off that of run
12. What is left is vertical, in the lower half of the two channels (bank rows 3 and 2). Setup
is met within 6 ps after the tree.

Hold repair stopped after 148 buffers and left about 12,000 scan inputs short by up to 101 ps.
Measured on the tree before repair, the flops' and SRAMs' clock arrival spreads from 343 to
556 ps at the slow corner. The flops of most clock gates spread over 15 to 60 ps (against 100
to 150 ps on the tree of run 12), those of bank 1 over 88 to 138 ps, the 3,438 ungated flops over
161 ps, and the group means over 56 ps. A scan link between two flops
of different leaf clusters meets that skew as a hold miss. Run 12 spent 19,546 buffers on the same misses and
still left -98 ps, so the cure is a tree with less skew, not more buffers.
