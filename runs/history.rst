Run history
===========

Balustrade-VRF has been taken from RTL to routed GDS at both levels, the partition ``vrf_simd``
in runs 01 to 33 and the top ``vrf_top`` in top runs 01 to 27. Each run that decided something
has a record of its own in this folder, and the table of runs gives their main figures.

State after the latest runs
---------------------------

Both levels have been taken from RTL to routed GDS with the committed scripts, and ``signoff
run`` has run on each. Release 1.0 was built from a clean checkout of af5da79, and neither level
ended with SIGNOFF PASS (record "Release 1.0"). Since then, run 31 has laid out the partition
from the RTL changed under the freeze, and top run 24 the top, with the scalar SRAMs' own
supply grid, on release 1.0's routed partition.

Run 31 (the partition at 9692bfd) overflows by 577 on its global route (release 1.0: 1,544),
with the band of vertical overflow of run 29 gone, and its three detailed passes leave 10,948
violations (16,182). Its sign-off passes 21 checks and is open on routing, DRC (9 rule items),
LVS (777 shorts), slack (setup -221.3 ps at the banks' new debug registers, output setup
-137.9 ps, hold -41.8 ps at FF), clocks and slew. Its gate-level bench failed from the all-ones
start, on a fault of the top's RTL of 13a3af0: the control domain's copy of the core reset
missed the reset, so the drop counters kept their power-up value. 399fabb mends the RTL, and
the same netlists then pass 24 of 24 runs (record "RTL freeze").

Run 32 continues run 31's route from its wires to the router's end, by stepping the router
through passes that repair only the regions around markers. The markers fell from 10,948 to 2
in 13 passes and 55 minutes, and the partition's DRC and LVS now pass; its timing did not move.
The flow now finishes the partition from this stage by default. Top run 25 builds the top with
the mended RTL on run 31: its gate-level bench passes 24 of 24 runs, its hand-off models agree
with the level within 1.1 ps, and its IR drop now counts the partitions' power (1.84%). A route
continuation at the top took its markers only from 94,698 to 91,725 in 40% of a pass, since
they sit over the east strip's overflow.

Run 33 and top run 26 lay out both levels again from an empty build folder with the RTL of
37c76e6, which mends four faults: a debug write lost to a partial load return of its register,
a stale bypass select after a core reset, AXI4-Lite ready and valid outputs frozen while both
resets stop ``ctl_clk``, and a signed index in the store arbiter. The partition's route
continuation leaves 5 markers at two SRAMs' pins, and its sign-off ends SIGNOFF OPEN with 24
checks passing (DRC, LVS and the gate-level bench among them), open on routing, slack (setup
-164.1 ps, output setup -212.0 ps, hold -86.9 ps at FF), clocks and slew. The top's sign-off,
run without drc and lvs, passes 21 checks, with the gate-level bench at 24 of 24, and is open
on routing (97,429 router violations), IR (1.79%, 2.09%), slack (setup -341.6 ps, hold -160.6
ps), clocks, slew and levels. Flat timing reads setup -341.6 ps and ``clk`` up to 893.8 ps.

Top run 27 lays out the top again on run 33 with the RTL of 26c1f31, which changes the top
alone. The clock divider has no reset, so where it powered up stopped, the AXI4-Lite ready and
valid outputs kept their power-up values through the first reset, and a read put on the port in
the first cycle after it hung or took a stale response. The outputs are now gated by the
divider's stop mark, whose paths to the ports are two-cycle paths, and three new tests fail
without the change: the bench's power-up check with part ``axi_power_up``, the four-state
check's joint release and ``make check-stop-mark``. The partition's sign-off, run again with the
bench's new runs, ends as before. The top's, run without drc and lvs, passes 21 checks with the
gate-level bench at 24 of 24 and is open on routing (95,051 router violations), IR (1.79%,
2.09%), slack (setup -314.3 ps, hold -113.8 ps), clocks, slew and levels. Flat timing reads
setup -274.8 ps and ``clk`` up to 884.6 ps.

Top run 22 rebuilt the power grid of release 1.0's routed top with a dense grid over the scalar
SRAMs and M8 every 12.5 um, and sign-off's IR check passed with 1.09% and 0.88% against the
1.3% share (3.36% and 3.67% before). Top run 24 carries the grid through the flow: IR passes
with 1.16% and 0.93%. Its sign-off, run without drc and lvs, passes 19 checks, fails gatesim
(the same reset fault, which its layout carries) and is open on routing (97,460 router
violations, mostly in the east strip), slack (setup -320.4 ps in the link stage, hold -104.6 ps),
clocks (clock pin slew), slew and levels. Top run 23 found why flat timing left four in ten
drivers unannotated (the partition's names keep an unescaped ``/``); flat timing now annotates
every net, and on top run 24 it reads setup -340.4 ps, hold -109.6 ps at the fast corner,
``clk`` up to 929.7 ps and ``ctl_clk`` 799.4 ps.

The hand-off now compares each corner's timing model with the level's own port timing. On the
partition's slow model, with the grade's derates applied to it, the outputs agree within 11.6
ps (pessimistic) and the inputs' setup and hold constraints are up to 116.9 and 66.2 ps
optimistic, since ``write_timing_model`` writes no derate into its timing checks. Every known
miss is listed in ``signoff/pending``.

Commits of the runs
-------------------

Figures of the SRAM paths rest on the typical-only SRAM view and are estimates. Clock and slack
figures before detailed routing use placement or global-route parasitics. The runs were made at
these commits: the partition's run 16 sign-off at 18fb119, with its coverage and mutant checks
run again at 7271922 and its gate-level check at 3d1e0e5; run 17 at ec06ec6 (global route at
2ecef93); run 18 at a4a1e54, routed in detail and finished at d596ec5, with its partial sign-off
run at 8113eb5; run 19 at 8113eb5 (routing at 4c54589, partial sign-off run at 09067a0); top run
17 routed at 18fb119 and finished at 54918ef, with flat timing at 54918ef and its sign-off run
at f955796; run 21 at f343845; run 22 and top run 19 with the scripts of 6b500f7 (the repair
stages changed after run 22 in f659ad1), with run 22's full sign-off run at 1cc86b6; run 23 at
1cc86b6; run 24 at dd60b57; run 25 at 6060b1b; top run 20 routed at 1cc86b6 and finished,
signed off and timed flat at c726216, with its DRC and LVS runs at e155c46; run 26 (tree stage
and global route) with the scripts of the commit that adds its record (22391f0), its detailed
route recorded in 0ba23f3 and its sign-off timing in fcc64a2; run 27 with the scripts of
1b514be; release 1.0 from a clean checkout of af5da79, with its routed partition finished again
at dece304 for the checks that its netlist stopped and for the partition's hand-off; run 28 on
the placement of the release checkout with the scripts of 0e55f8a; run 29 on the same placement
with trial scripts that were not committed; run 30 at e70e76d, reading the routing stage of the
release checkout and repeating its first pass on the same global route; top run 21 through its
tree stage at 58fe8d8 and again with the tree stage of b02b00b, on the partition of the release
checkout; top run 22 (power and IR checks only) on the release's routed top with the grid of
9692bfd; top run 23 (flat timing) with the scripts of d307fd3 on release 1.0; run 31 built at
9692bfd and signed off with the same scripts at 405ebce, its gate-level bench run again on the
RTL of 399fabb; top run 24 built at 9692bfd in a checkout of its own, signed off and timed flat
with the scripts of 9f97adc and the RTL of 9692bfd; run 33 built at 37c76e6 from an empty build
folder and signed off at 7a5d614 with the same scripts; top run 26 built from synthesis with the
RTL of 37c76e6 and the scripts of c9848d6 on run 33, signed off, timed flat and checked with the
same scripts; top run 27 built from synthesis with the RTL and constraints of 26c1f31 and the
same scripts on run 33, signed off, timed flat and checked with them, after run 33's sign-off
was run again at 0fd1622. The bench, coverage and mutant figures of ``make test`` come from
3405b1a, after the fifth RTL change made under the freeze (record "RTL freeze"); those of the
freeze itself came from b8c3d8d.

Open items and known weaknesses
-------------------------------

- The partition's global route overflowed by 94,462 in run 16, all of it vertical, in the two
  channels between the macro columns. Overflow passes brought it to 19,218 (run 18), channels
  widened from 62.7 to 70.9 um to 6,402 (run 19), and blocked gaps over the middle macro columns
  with M5's reserve freed to 1,915 (runs 21 and 22), which is the channels' own through-traffic.
  Two detailed passes leave 19,577 router markers on run 22, mostly end-of-line and spacing
  markers on M2 to M4, 16,263 of them in the two channels. Its full sign-off run finds 2,860
  shorts in the routing check, 1,536 in LVS, and 11 of 14 DRC rule items failing. Placed at
  density 0.45 (run 27), the partition of release 1.0 overflows by 1,544, and its three
  detailed passes leave 16,182 violations, 1,256 shorts in LVS and 10 of 13 DRC rule items
  failing.
- The vertical overflow gathered in a band at the bottom of bank 2's macro row, the channels'
  demand peak where bank 2's read data joins the operand and store chains (run 29). Run 31 no
  longer has the band (overflow 577), but it changed the RTL and several flow steps at once, so
  which of them removed it is not known.
- Relays lined up between their pins, the return bus included, cut the global route's overflow
  from 1,544 to 1,326, but the worst ``rly_iss_out`` and ``rly_ret_out`` slacks fell from -93.7
  to -245.4 ps and from -315.0 to -409.3 ps (run 29). The repeaters moved off the middle column
  form two dense columns beside it, which probably detour the relay nets, though this was not
  checked. Lined-up relays are not in the flow, and a next attempt must spread the moved
  repeaters over the channel's width.
- The partition's registers are clocked 526 ps after its ``clk`` pin on average (run 22, slow
  corner, routed), against about 330 ps that the 595 ps target leaves it, and its port
  registers spread over 154 ps. The tree stage now clones each clock gate for every cluster of
  about 32 of its registers and builds the trunk from the pin (run 26). Routed in two passes
  and extracted, run 26 clocks its registers 389 ps after the pin on average, against 572 ps
  for run 22 read the same way in sta, with 493 balancing buffers instead of 1,265. About 150
  ps still lie between the pin and the group buffers, the gate trees are five levels deep, and
  a few registers arrive up to 575 ps. Release 1.0's sign-off reads a mean of 345.0 ps and a
  port register skew of 90.5 ps, with one register of 5,302 over the 62.5 ps bound.
- The scan chains stitched by clock group halve the hold cells of the tree stage, but they
  cost 166 overflow on the global route and one detoured upper clock net, whose hold reads
  -442.0 ps there (run 28). No detailed route or sign-off has run on this stitch, so whether
  the clock net stays detoured is not known, and the top has not been rebuilt on it.
- The repair on the global route now completes (run 23, 101 minutes): setup -103.1 ps, hold
  -28.9 ps and 497 slews on its estimates, where setup repair's flavour swaps gave back 38 ps of
  hold. Both repair stages now end with a second hold repair, which in run 24 cleared hold with
  38 buffers (+9.6 ps) while setup read -172.2 ps after legalization and the global route of the
  changes. Its first detailed pass leaves 97,906 violations, against 70,580 without the repair
  (run 25), and the second pass was stopped at 40% to end the session.
- The partition's detailed router needs about 45 GB whatever the thread count, since its
  memory grows with the routed work (run 30). Two routers of the partition cannot run side by
  side on this 48 GB machine, and the routing stages run on 8 threads so that placement and
  global route runs fit beside one. The 8-thread pass was stopped at 20%, so its time and
  violation count were not measured.
- The command's LVS check of the top cannot run on this 48 GB machine: signoff 1.6 asked for an
  89 GiB array, signoff 1.6d grew to 47 GB and was stopped by the kernel for memory (top run 17),
  and on top run 20 it stopped with a memory error under a 28 GB limit and again, after 58
  minutes, with 48 GB of swap under an 88 GB limit. The item stays open as a fault of the
  command. Until it runs, the top's shorts are judged by its routing check (31,362 shorts, top
  run 20) and the partition's by its own LVS run.
- The top's DRC check needs about two hours of eleven cores. On top run 20 it fails 19 rule
  items with 10,898 markers in the 759 windows that it ran on, 9,662 of them in the east strip,
  where the router left its markers.
- The top's detailed route leaves 95,995 violations (top run 20), 94% of the listed markers in
  the 58 um east strip around the link stage.
- The top's tree is balanced against the partition's clocked view, which top run 19 took from
  the tree stage of run 22 (310 ps). The routed partition clocks its registers 216 ps later, so
  top run 20 misses setup by 901 ps from the partitions' debug read data and hold by 194 ps
  into their result inputs. Flat timing spreads ``clk`` over 444.5 ps, up to 1,014 ps. The top
  has to be rebuilt on the routed partition's views once the partition's own insertion is down.
- The control domain follows ``clk`` at the top's registers by the divider's delay (``ctl_clk``
  at 861 ps in flat timing, top run 20). The divider now registers the reset inputs in a stop
  register of its own (13a3af0, record "RTL freeze"), so its toggle register reads only
  registers. The top's tree stage now clocks it early, and top run 21 brought ``ctl_clk`` from
  776.2 to 641.4 ps at its tree stage. The crossings between the two domains still miss hold
  there (94.5 ps at the slow corner, 39.3 ps at the fast one), and the top has not been routed
  on this tree. The early divider leaves a new hold miss of 12.7 ps at the fast corner in mode
  func, on the scan input of ``u_debug.dbg_wdata[1]``. In mode shift the control to core paths
  now miss hold by 36.9 ps at the slow corner and 58.4 ps at the fast one. The tree stage keeps
  hold repair off these paths, and no later stage repairs them.
- The record check of release 1.0 failed, since its figures differ from those recorded for run
  22 and the power figure was not measured in the failed power check.
- The partition's hand-off has run on release 1.0's route finished again at dece304 and reads
  back every view, with the clock layer verdict FAIL. The top's hand-off needs the top's supply
  pins, which its grid makes on M9 since 05703cc; it runs on top run 24.
- Flat timing annotates every net since d307fd3 (top run 23). Its ``clk`` skew figure counts
  the divider's toggle register, which the tree stage clocks early by design, as a sink.
- One mutant of the top survives in ``make test`` at eb5580e and is taken as invisible at the
  ports: the store handshake with ``st_valid`` stuck at 1 (the top never raises ``st_ready`` to
  a partition that offers nothing). The reset hold mutant of the earlier draw is no longer
  drawn since the hold register reads the divider's stop register, and its proof still passes
  on the new RTL. One mutant of the partition survives: the store mask register loaded every
  cycle instead of on capture, which is seen only while ``st_valid`` is low, since the queue
  head and quarter change only on a handshake. Neither has a test.
- The four-state simulation runs on the synthesized netlists, since Icarus cannot read the
  RTL's variable indices into multi-dimensional packed arrays.
- The scan shift simulation has no delays, so it does not show shift hold.
- RTL freeze is declared (record "RTL freeze"). After the freeze, an RTL change needs a reason
  from a report, a review or a failing test, named in its commit. Two changes have been made
  under it: the divider's stop register (flat timing of top run 20) and the banks' debug read
  registers (partition run 22 and top run 20). The stop register has been through the top's
  tree stage (top run 21). The debug read registers have been through no physical run past the
  partition's placement.
