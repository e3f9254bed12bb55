top_16: global route of the top on the run 16 partition
========================================================

Top run 16 routes the clock tree database of top run 15 globally with the derating of record
top_15 (M3 0.10, M5 0.05, M7 0.05) and ten congestion passes, then starts the detailed router
for one pass. The partition views are those of the run 16 clock tree.

What the tools said
-------------------

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1528532        403176           26.38%            10 /  1 / 16015
    M3             2414747        948454           39.28%             1 / 13 / 20310
    M4             1598249        335260           20.98%             8 /  1 / 9429
    M5             1887646        598435           31.70%             1 /  9 / 4540
    M6             1206234        119530            9.91%             7 /  1 / 5098
    M7             1280446        145604           11.37%             1 /  6 / 2145
    Total          9915854       2550459           25.72%            28 / 31 / 57537
    route: global route after 1375 s, peak memory 3.3 GB
    global route: clk registers         5202 pins, insertion 611.2 to 782.0 ps, mean 650.3, skew 170.9
    global route: clk partitions           4 pins, insertion 380.2 to 380.9 ps, mean 380.5, skew 0.6
    global route: ctl_clk registers      230 pins, insertion 679.2 to 691.1 ps, mean 686.7, skew 11.9
    global route: setup worst -718.9 ps, total -139408.1 ps
    global route: hold worst -210.6 ps, total -46985.7 ps
    [ERROR DPL-0050] No fillers found for RVTN.

Diagnosis
---------

The overflow of 57,537 is less than the 92,404 that two passes left in top run 15, but the passes
did not clear it. Over the partitions only M7 is free, so the overflow lies in the strips and
channels. On the global route the clock reaches the partition pins at 380 ps and the top's
registers at up to 782 ps, against the 595 ps insertion of the requirements, and the setup miss
of -719 ps is that of the scan outputs in mode func (record top_15).

The detailed stage stopped at filler placement: the rows hold RVT cells and SLVT clock buffers,
and only LVT fillers were given. The routing stage is now split, so that the detailed stage
starts from the saved global route with fillers of every flavour. Its rerun was stopped during
pin access to leave the machine's memory to the partition's detailed route, which held 44 GB,
so the top has no routed database in this run.
