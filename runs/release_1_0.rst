Release 1.0
===========

Release 1.0 is commit af5da79. It was built from a clean checkout of that commit, with an empty
build folder and an empty ``HOME``, in two make calls on 22 December from 20:59 UTC, so that the
top's views come from the routed partition::

    make -k final-simd
    make -k -j 2 signoff SIGNOFF_THREADS=6

The second call runs the partition's sign-off beside the top's flow, then the top's sign-off and
the project's own checks. The block is not signed off: neither level ends with SIGNOFF PASS, so
``signoff run --release`` was not run on either.

Partition
---------

The partition took 46 minutes from synthesis to global route and 74 minutes to route (three
detailed passes on 14 threads), and was finished with its views at 23:13. It repeats run 27
exactly up to the first detailed pass.

=============================== ==========================================================
figure                          release 1.0
=============================== ==========================================================
synthesized cells               69,096
standard cells, final           133,715 without taps and fillers, 9,528 SLVT (7.1%)
utilization                     56.0%
global route overflow           1,544
router violations by pass       66,694, 17,874, 16,182
clock wire off M5 and M6        520.0 um on 145 nets (run 22: 833.4 um on 170)
=============================== ==========================================================

``signoff run`` ended::

    SIGNOFF FAIL vrf_simd (not signed off): 13 passed; failed: gatesim, equiv, rtl, structure,
    crossings, power, ir, parasitics, record; open: routing, drc, lvs, slack, clocks, electrical;
    not applicable: lock, frozen, antenna, rebuilt, levels, faults

Eight of the failures have one cause. The tree stage named its seven trunk buffers like the nets
that they drive, and Yosys refuses such a netlist::

    final.v:272203: ERROR: Cannot add cell `\clk_east_free' because a signal with the same name
    was already created

so rtl, structure, crossings, equiv, gatesim, power and ir could not run. The SPEF reader took
the nets' nodes for the cells' pins and left the seven trunk nets partly annotated
(parasitics). The tree stage now names its buffers apart (e484c22), and the final stage renames
any cell named like a net, as the top's final stage already did (dece304). The release's routed
database was finished again with that final stage, and those checks were run on it at af5da79's
RTL and configuration::

    signoff run signoff/vrf_simd.toml --only rtl,structure,crossings,equiv,gatesim,power,ir,parasitics

======================== ==========================================
check                    on the finished-again release database
======================== ==========================================
rtl                      PASS, 6 of 6
structure                PASS, 7 of 7
crossings                PASS, 2 of 2
equiv                    PASS, 6 of 6
gatesim                  PASS, 24 of 24
power                    PASS, 3 of 3
parasitics               PASS, 3 of 3
ir                       PASS, 2 of 2 (static, ideal supplies on the partition's M6 pins)
======================== ==========================================

The power check gives 132.94 mW (activity of the bench without cell delays, SRAM power as far
as its view states it, so an estimate). The record check failed because the figures differ from those recorded for run 22 (cell area
17,349 against 17,829 um2, setup -329.3 against -295.2 ps) and the power figure was not
measured in the failed power check.

The open checks of the release run:

======================== ==================================================================
check                    release 1.0
======================== ==================================================================
routing                  29 of 33 items fail: end-of-line keep-out 3,667 on M2, 1,819 on M3,
                         1,234 on M4, 438 on M5; cut spacing 386 on V3, 296 on V4, 47 on V5;
                         77 cut shorts
drc                      10 of 13 rule items fail (M4.S.2 200, M4.S.1 136, M4.AUX.3 132,
                         M5.S.2 88, V4.S.1-2-3 76, V5.S.1-2-3 14 and four with one or two)
lvs                      1,256 shorts, one joining VDD and VSS
slack                    output setup -329.3 ps at SS (``ret_data[507]`` to
                         ``rly_ret_out[507]``, 221 endpoints), setup -213.1 ps at SS (the
                         sequencer's phase register to ``dbg_rdata``, 218 endpoints), hold
                         -68.2 ps at SS and -105.3 ps at FF (1,309 endpoints at FF, scan
                         inputs); on the finished-again database, with the trunk annotated,
                         setup -213.1 ps (288 endpoints), hold -92.1 ps at SS and -128.9 ps
                         at FF (1,512 endpoints)
clocks                   port register skew 90.5 ps at SS, one register of 5,302 over 62.5 ps;
                         clock pin slew 165.2 ps at TT on 16 pins
electrical               6,322 pins over the 100 ps slew limit at SS, worst 728.1 ps
======================== ==================================================================

The clock figures were read with the seven trunk nets partly annotated, and the slack figures
were read again on the finished-again database (``--only slack,clocks,electrical``). Against run
22, the clock now reaches the registers 345.0 ps after ``clk`` on average (526.3 ps) and the
port register skew fell from 154.3 ps with 137 registers over to 90.5 ps with one, which is the
work of the cloned clock gates and the built trunk (run 26). Routing is no better: the router's
16,182 violations leave the DRC and LVS misses of run 22 about where they were.

Hand-off of the partition
-------------------------

``make handoff`` on the release's own final database stopped in the slow corner's session,
since its SPEF names seven nets like cells::

    Error: corner.tcl, 19 read_spef build/handoff/vrf_simd/vrf_simd_slow.spef printed 580
    warning(s) or error(s), first: [WARNING STA-1652] ... pin clk_root:16 not found.

On the finished-again database it was run at dece304 with the database named on the command
line.

Top
---

The top was synthesized against the routed partition's views and finished at 01:20 on 23
December, on its pinned 4 threads, on a die of 685.422 x 546.48 um (1.254:1).

=============================== ==========================================================
figure                          release 1.0
=============================== ==========================================================
global route overflow           19,902
router violations by pass       116,824, 93,898 (top run 20: 95,995)
SLVT share                      0.4%
channels between partitions     7.968 and 7.944 um
clock wire off M6 and M7        95.7 um on 19 nets (top run 20: 89.7 um)
=============================== ==========================================================

The top's sign-off did not run in the make call. ``signoff-top`` depends on ``signoff-simd``,
which failed, so ``make -k`` skipped it. The Makefile now lets each level run and fails the goal
at the end (ca3e74c). The top's sign-off was then started by hand on the same databases, with
every check but drc and lvs (drc took two hours on eleven cores in top run 20, and lvs cannot
run on this machine)::

    signoff run signoff/vrf_top.toml --only lock,design,...,faults -j 8 --out build/signoff/vrf_top_release

Its results are below where it finished before this record was written.

It ended::

    SIGNOFF PARTIAL vrf_top (not signed off): 20 passed; open: routing, ir, slack, clocks,
    electrical, levels; not applicable: lock, frozen, antenna, rebuilt, faults; not run: drc,
    lvs, record

Setup -363.9 ps at SS from ``u_simd1/dbg_rdata`` to the debug bridge (1,926 endpoints), hold
-262.6 ps at SS and -163.1 ps at FF, 827 slew pins at SS, static drop 3.35% on VDD and 3.68% on
VSS at ``u_sgpr.u_sram3``; levels is open because the partition did not pass.

The project's own checks
------------------------

=============================== ================================================================
check                           release 1.0
=============================== ================================================================
four-state reset simulation     PASS, no unknown control output
SLVT share and utilization      PASS at both levels (partition 7.1% and 56.0%, top 0.4%)
channels                        PASS, 7.968 and 7.944 um
clock layers                    FAIL, partition 520.0 um on 145 nets, top 95.7 um on 19 nets
scan shift                      FAIL in the make call, which ran it before the top existed
                                (fixed in 6703706); run by hand on the finished top: 172 of
                                172 chains pass
flat timing                     FAIL: 32,280 of 77,436 drivers unannotated or partial, with
                                2,552,216 SPEF warnings, so its slacks are not results
=============================== ================================================================

For the record, flat timing reads setup -367.7 ps and hold -269.2 ps at the slow corner and
hold -165.4 ps at the fast corner in mode func, ``clk`` insertion up to 840.3 ps (mean 731.7)
with 152.7 ps of skew, and ``ctl_clk`` insertion 974.9 ps at the slow corner. The release's top
was built before the divider's stop register (13a3af0) and its early clocking (b02b00b).

Hand-off of the top
-------------------

The top's hand-off stopped in its physical step::

    Error: physical.tcl, 52 handoff: vrf_top has no supply port

The top's grid has no pins, so neither its abstract nor its supply netlist has VDD or VSS. The
grid makes the M9 straps its pins since 05703cc. Top run 24, built at 9692bfd on the release's
routed partition finished again at dece304, has them, and the hand-off of both levels then
wrote and read back every view (integration notes, "Hand-off of release 1.0 and top run 24").
The release's own top was not handed off, since its database has no supply port.

Flat timing of the release was repeated with every net annotated (top run 23, d307fd3): setup
-418.6 ps and hold -242.8 ps at the slow corner, hold -128.5 ps at the fast one in mode func,
``clk`` up to 933.5 ps with 219.9 ps of skew, ``ctl_clk`` 974.9 ps.

Not run
-------

The partition's sign-off ran at af5da79's configuration, before the port budgets were given
their modes. The top's drc and lvs checks did not run. ``signoff run --release`` was not run,
since neither level passes.
