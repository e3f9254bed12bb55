Run 30: what holds the router's memory
======================================

The partition's detailed router peaked at 47.7 GB on 14 threads (run 22) and 48.9 GB on 12
(run 27), so nothing else of size could run beside it. Run 30 reads the memory lines of the
release checkout's routing stage (af5da79, 14 threads, three passes) and repeats its first
pass on the same global route on 8 threads with glibc's arenas limited::

    MALLOC_ARENA_MAX=2 SIMD_BUILD=DIR ROUTE_FROM=10_global_route ROUTE_PASSES=1 \
        openroad -no_init -exit -threads 8 scripts/flow/route.tcl

What the router reports
-----------------------

============================== ================== ==================
step                            14 threads          8 threads, 2 arenas
============================== ================== ==================
pin access                      1.5 GB              not read
track assignment                4.8 GB              not read
before the first pass           5.5 GB              not read
first pass, 10%                 20.6 GB (2:27)      19.5 GB (3:20)
first pass, 20%                 33.1 GB (4:22)      31.7 GB (6:23)
first pass, end                 44.3 GB, peak 46.9  stopped at 20%
============================== ================== ==================

The 1,655,535 route guides and the pin access take little. The memory grows with the share
of the first pass that is done, by the same amount on 8 and on 14 threads, and limiting the
allocator's arenas to two did not change it. It is held by the routed work itself, not by the
threads' workers or by freed memory that the allocator keeps. Both runs shared the machine
with other jobs, so their times are not comparable to each other, only their memory.

Fix
---

The routing stages no longer raise the thread count to 14 and run on the flow's 8, so that
placement and global route runs (3 to 5 GB each) can go on beside the router. Two routers of
this partition cannot run side by side on this 48 GB machine at any thread count. On the
release checkout, the three passes took 23, 31 and 20 minutes on 14 threads (74 minutes with pin access and track assignment)
(66,694, 17,874 and 16,182 violations), the later two beside the partition's other runs.

Not run
-------

The 8-thread pass was stopped at 20%, so its end figure, its time on an idle machine and its
violation count were not measured. Where in the router the memory sits (wires, markers or the
gcell grid) was not traced.
