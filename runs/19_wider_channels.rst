Runs 18 and 19: first detailed route of the balanced tree, and wider channels
=============================================================================

Run 18 (balanced SLVT tree, SRAM grid with the narrower halo, global route with the clock rules
dropped) is routed in detail for one pass and judged by a partial sign-off run. Run 19 sizes the
core for the clock tree and widens the channels between the macro columns, and is routed from
its own global route.

Run 18: one detailed pass
-------------------------

The detailed router took 48 minutes for its first pass on 14 threads, with a peak of 46.5 GB
(``10_route.log``):

::

    [INFO DRT-0199]   Number of violations = 84825.
    [INFO DRT-0267] cpu time = 09:25:34, elapsed time = 00:48:22, memory = 43640.08 (MB), peak = 46453.18 (MB)

The markers are spread over both channels and every bank row, and the north band, mostly end of
line and spacing on M2 to M4 and shorts on M2 to M5 (``10_route_drc.rpt``):

::

    5738 Lef58EolKeepOut M2      5317 Metal Spacing M3      3549 Short M2
    3072 Lef58SpacingEndOfLine M2 2358 Short M3             1878 Short M5

Sign-off of run 18, in part
---------------------------

``signoff run signoff/vrf_simd.toml --only timing,power,ir,placement,grid`` on the finished
database, GDS and views of run 18. Placement, grid, power, parasitics and corners pass. The
static drop now passes, where run 16 read 5.3% and 3.9%: the SRAM grid's narrower halo gives the
rails beside the middle macro columns their vias.

::

    ir/VDD.log   Worstcase IR drop: 3.07e-03 V   Percentage drop  : 0.44 %
    ir/VSS.log   Worstcase IR drop: 3.35e-03 V   Percentage drop  : 0.48 %
    fail slew/func/SS: 7127 pins over; worst place108364/A 0.6956 ns (at most 0.1)
    fail setup/func/SS: -0.22407 ns, res_data[152] to u_bank2.write_west[152]; 238 of 29568 endpoints miss
    fail output_setup/func/SS: -0.23841 ns, ret_data[483] to rly_ret_out[483]; 72 of 3474 endpoints miss
    fail hold/func/SS: -0.090038 ns, scan_in[15] to u_bank2.g_row[0].g_slot[1].west[154]; 358 endpoints miss
    fail hold/func/FF: -0.10139 ns, debug_wdata[0] to u_bank0.write_west[32]; 1952 endpoints miss

Slew and setup are worse than in run 16 (3,134 pins, -67.2 ps), on nets that the single pass left
detoured around its markers. Routing, DRC, LVS, the function checks and mutants were not run on
run 18.

Diagnosis
---------

The overflow that run 18's global route left (19,218) sat in the two channels in bank rows 1 and
2 and over the two middle macro columns in the same rows, all of it vertical. Counting the nets
whose pins all lie within a channel and that cross the line between two bank rows gave about
2,200 nets for each channel at each of the three lines: the results and return data that run
down to every bank (about 180 and 240), the operand chains that run up, and the write and staging
registers. A channel of 62.7 um has about 2,350 vertical tracks on M3 and M5 after the router's
reserve, so the nets that find no room climb onto M5 over the middle columns. Runs 16 to 18 were
also at 58% utilization after the tree, since the core was sized for placement repair alone.

Run 19: wider channels
----------------------

The floorplan now allows 15% for the tree's growth on top of placement repair (the tree, its
balancing and hold buffers added 13% to the placed cells in run 18), and the outer strips, which
held no overflow, give up one point each to the channels. The core grows from 282.1 to 297.6 um,
and each channel from 62.7 to 70.9 um.

::

    die 301.968 x 259.200 um, core 297.648 x 254.880 um, utilization 55.9%
    pass: utilization with the tree, as sized 56.3%
    Design area 42389 um^2 56% utilization.       (after the tree; run 18: 58%)
    worst slack max -23.50                         (after the tree, scan controls held)
    worst slack min -55.84

Global route, overflow summed over the congestion report after each second pass:

+------+---------+---------+
| pass | run 18  | run 19  |
+======+=========+=========+
| 2    | 23,819  | 17,527  |
+------+---------+---------+
| 4    | 19,843  | 11,310  |
+------+---------+---------+
| 6    | 18,157  | 8,468   |
+------+---------+---------+
| 8    | 17,578  | 7,350   |
+------+---------+---------+

::

    M3             1844788       1363783           73.93%             1 /  6 / 1485
    M5             1846698       1102955           59.73%             1 /  5 / 3316
    Total          7877910       4962106           62.99%            17 / 14 / 6402
    [INFO GRT-0303] Global routing runtime = 01:06:03
    max slew violations: 2631

The router's total falls from 19,218 to 6,402. What remains is still vertical and lies in bank
row 2 (from the bottom, the second), in channel A and over both middle columns.

Repair on the global route, tried and dropped
---------------------------------------------

The global stage was given a repair of slew, hold and setup with global-route parasitics and
incremental rerouting, as the stock flow does. On run 18's global route (a scratch run) and again
on run 19's, ``repair_design`` printed no progress line in 20 and 12 minutes over 141,237 nets,
so both were stopped, and run 19 is routed from its unrepaired global route. Slew and timing
are left to a repair after detailed routing.

Run 19: three detailed passes
-----------------------------

The detailed stage now runs three passes on 14 threads and writes the markers after each. It
took 2 h 33 min in all, with a peak of 48.9 GB resident (6 to 7 GB of it in swap during the
second and third passes), ``10_route.log``:

::

    [INFO DRT-0199]   Number of violations = 67355.
    [INFO DRT-0267] cpu time = 09:07:25, elapsed time = 00:46:52, memory = 44930.91 (MB), peak = 47747.84 (MB)
    [INFO DRT-0199]   Number of violations = 17380.
    [INFO DRT-0267] cpu time = 11:25:34, elapsed time = 00:57:42, memory = 42748.43 (MB), peak = 47747.84 (MB)
    [INFO DRT-0199]   Number of violations = 14562.
    [INFO DRT-0267] cpu time = 07:54:58, elapsed time = 00:38:53, memory = 42231.81 (MB), peak = 47747.84 (MB)

+-----------------------------+-----------------+-----------------+
| detailed route              | run 18          | run 19          |
+=============================+=================+=================+
| global route overflow       | 19,218          | 6,402           |
+-----------------------------+-----------------+-----------------+
| markers after pass 1        | 84,825          | 67,355          |
+-----------------------------+-----------------+-----------------+
| markers after pass 2        | not run         | 17,380          |
+-----------------------------+-----------------+-----------------+
| markers after pass 3        | not run         | 14,562          |
+-----------------------------+-----------------+-----------------+

The markers left after the third pass are end-of-line keep-outs and spacing on M2 to M4 (3,344
on M2, 2,335 M3 spacing, 1,534 on M3, 1,091 on M4) and 862 and 758 shorts on M2 and M3. They
lie over both channels in every bank row, densest where the channels meet the gaps between bank
rows beside the macro pins (above all between banks 3 and 2), and along the north band. The
third pass removed only a sixth of what the second left, so further passes of the stock schedule
are not expected to clear them in a few hours.

Run 19 was finished, streamed to GDS and given its three timing views, one corner a session.
``runs/vrf_simd_routed.png`` now shows its routed layout (``make layout-pictures``).

Sign-off of run 19, in part
---------------------------

``signoff run signoff/vrf_simd.toml --only slack,electrical,placement`` on the finished database
of run 19. Placement passes. Fewer pins break the slew limit than in run 18, but the worst ones
are far longer, on nets that the markers left detoured, and setup and hold are worse:

::

    fail slew/func/SS: 5545 pins over; worst _79630_/A 2.142 ns (at most 0.1), _78995_/A1 1.541 ns
    fail setup/func/SS: -0.86154 ns, debug_lane[1] to u_sequencer.dbg_rdata[2]; 192 of 29568 endpoints miss, by 17.48 ns in all
    fail output_setup/func/SS: -0.57303 ns, ret_data[493] to rly_ret_out[493]; 143 of 3474 endpoints miss
    fail hold/func/SS: -0.20155 ns, u_bank1.g_row[0].g_slot[1].east[156] to u_bank1.write_east[156]; 355 endpoints miss
    fail hold/func/FF: -0.20112 ns, same path; 2068 of 29568 endpoints miss, by 51.34 ns in all
    figures: die_area_um2=78270 core_area_um2=75865 cell_area_um2=17230

These are the figures of a layout with 14,562 markers and no repair after routing, so they show
where the repair must work rather than what the floorplan gives.

Not run
-------

The rest of the sign-off of run 19, and routing, DRC and LVS checks of run 18. No repair follows detailed
routing yet, so slew and timing are not repaired after routing at either run. The top has not
been built around run 19's wider partition.
