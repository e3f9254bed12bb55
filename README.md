# Balustrade-VRF

Balustrade-VRF is the vector register file and operand delivery of one GPU compute unit: four
16-lane SIMDs, each with 128 vector registers of 64 lanes, delivering three 512-bit operands per
cycle to its ALU and taking results, load returns and store reads in the free slots of its banks.
It is built on ASAP7 for 800 MHz at the slow corner and a 15-year automotive grade. The partition
`vrf_simd` (16 SRAMs) is hardened once and placed four times in the top `vrf_top` (4 SRAMs).

**Status: not signed off.** Both levels have been taken from RTL to routed GDS with the
committed scripts, and `signoff run` has run on each. The partition's full sign-off run on run
22 (two detailed passes over a global route with 1,915 overflow, no timing repair) passes 21
checks and is open on routing, DRC, LVS, slack, clocks and slew. The top of top run 20, routed
in detail on that partition's tree stage and signed off against its routed views, passes 21
checks and is open on routing, IR drop, DRC, LVS, slack, clocks, slew and levels. Its DRC
check, run apart on eleven cores for two hours, finds 10,898 markers in 19 rules, 89% of them
in the east strip, and its LVS check cannot run here (a fault of the command, listed). The repair on the global route now completes (runs 23
and 24), and the first detailed pass over its result leaves 97,906 violations against 70,580
without it (run 25, second pass stopped). The RTL is frozen (`runs/rtl_freeze.rst`). Every
known miss is listed in `signoff/pending`. The figures come from the runs named below, made
with the scripts of this commit except where a record says otherwise.

![routed partition, run 22](runs/vrf_simd_routed.png)

## Targets and results

The figures below come from the runs named in the last column (records in `runs/`). Figures of
the SRAM paths rest on the typical-only SRAM view and are estimates. Clock and slack figures
before detailed routing use placement or global-route parasitics. The runs were made at these
commits: the partition's run 16 sign-off at 18fb119, with its coverage and mutant checks run
again at 7271922 and its gate-level check at 3d1e0e5; run 17 at ec06ec6 (global route at
2ecef93); run 18 at a4a1e54, routed in detail and finished at d596ec5, with its partial sign-off
run at 8113eb5; run 19 at 8113eb5 (routing at 4c54589, partial sign-off run at 09067a0); top run
17 routed at 18fb119 and finished at 54918ef, with flat timing at 54918ef and its sign-off run
at f955796; run 21 at f343845; run 22 and top run 19 with the scripts of 6b500f7 (the repair
stages changed after run 22 in f659ad1), with run 22's full sign-off run at 1cc86b6; run 23 at
1cc86b6; run 24 at dd60b57; run 25 at 6060b1b; top run 20 routed at 1cc86b6 and finished,
signed off and timed flat at c726216, with its DRC and LVS runs at e155c46; run 26 (tree stage
and global route) with the scripts of the commit that adds its record.

| target | required | measured | run |
|---|---|---|---|
| sustained issue, cycles per operation per SIMD | at most 4.0 | 4.0 | bench `test=workload` |
| bench runs passing | all | 15 of 15 | `make test` |
| mutants caught (all, control) | 85%, 70% | top 96.7%, 95.0%; partition 96.7%, 100% | `make test`; `signoff run`, partition run 22 and top run 20 |
| line and branch coverage | 90% | top 99.0%, 97.7%; partition 100%, 100% | `make test`; partition `signoff run --only coverage` |
| gate-level bench from random and all-ones registers | all pass | partition 24 of 24, top 24 of 24 | `signoff run`, partition run 22 and top run 20 |
| four-state reset simulation, unknown control outputs | none | none of 40 | `make check-four-state`, on the synthesized netlists of partition run 22 and top run 19 |
| scan shift through every chain from the top ports | all chains | 172 of 172 | `make scan-shift`, on partition run 22 and top run 20 |
| partition cells, synthesized | about 29,000 (planned, corrected to 58,000) | 69,112 with the bank select chains | partition run 16 |
| partition cells after clock tree and repair | | 132,708 | partition run 17 |
| partition utilization | 56% | 54% placed, 57% after the clock tree, 56.7% routed (run 19: 55.9% at floorplan) | `make check-figures`, partition run 22 |
| partition clock arrival at flops and SRAMs | skew 100 ps, insertion about 330 ps of the 595 | mean 526.3 ps from `clk` at SS on the routed tree, 122 ps of it from the `clk` pin to the tree's root (run 22); with the clock gates cloned by register cluster and a built trunk, mean 389.4 ps (5% to 95%: 351.5 to 422.9 ps) routed and extracted, against 571.5 ps for run 22 read the same way (sta on the final database and SPEF, not sign-off) | `signoff run`, partition run 22; sta, partition run 26 |
| partition port register skew, clock pin slew | 62.5 ps, 60 ps | 154.3 ps at SS (137 of 5,301 registers over), 291.2 ps at TT (6 pins) | `signoff run`, partition run 22 |
| partition setup and hold after the clock tree | clean | -11.2 ps, -47.1 ps (18 hold buffers) | partition run 17 |
| partition setup at SS and hold at FF, routed and extracted | clean | -295.2 ps (427 endpoints), output setup -203.0 ps, hold -128.8 ps (2,507 endpoints), without repair; repair on the global route estimates -172.2 ps and +9.6 ps before detailed routing (run 24); run 26 without repair: -268.6 ps (186 endpoints), output setup -287.0 ps, hold -139.2 ps (866 endpoints) | `signoff run`, partition runs 22 and 26 (`--only clocks,slack`) |
| partition slew | 100 ps | 5,954 pins over at SS, worst 863 ps, without repair; 497 estimated after the repair on the global route (runs 23 and 24) | `signoff run`, partition run 22 |
| partition static IR drop | 0.7% | 0.50% | `signoff run`, partition run 22 |
| partition global route overflow | none | 94,462 (run 16); 19,218 after ten passes (run 18); 6,402 with the wider channels (run 19); 1,915 with the gaps over the middle columns blocked (runs 21 and 22); 1,357 with the cloned clock gates (run 26) | partition runs 16, 18, 19, 21, 22 and 26 |
| partition DRC, LVS and routing check | clean | 11 of 14 DRC rule items fail in 162 of 806 windows (M4.S.1 214, M4.S.2 206, M4.AUX.3 176); 1,536 shorts in LVS; routing check 2,860 shorts, no open net | `signoff run`, partition run 22 |
| partition detailed route markers | none | 84,825 after one pass (run 18); 14,562 after three passes (run 19); 19,577 after two passes (run 22); 17,522 after two passes (run 26) | partition runs 18, 19, 22 and 26 |
| clock nets above the last buffer level off M5 and M6 (partition), M6 and M7 (top) | none | 833.4 um on 170 nets (run 16: 6,620 um on 157); top 89.7 um on 19 nets, and two unloaded leaf nets without wire (top run 17: 128.9 um on 22 nets) | `make check-clock-layers`, partition run 22; `check-clock-layers-top`, top run 20 |
| SLVT share | at most 35% | 6.8% partition (9,543 of 140,298 cells); 0.4% top | `make check-figures`, partition run 22; `check-figures-top`, top run 20 |
| die outline | about 1.2:1 | 685.422 x 546.48 um, 1.254:1, with the wider partition of run 19 (top run 15: 1.200:1) | top run 19 |
| channels between partitions | at most 8 um | 7.968 and 7.944 um | `check-figures-top`, top run 20 |
| top global route overflow | none | 20,028 with the link stage fenced (top run 16: 57,537) | top run 19 |
| top detailed route violations | none | 95,995 after two passes, 94% of the listed markers in the east strip (top run 17: 200,550) | top run 20 |
| top DRC and LVS | clean | 19 of 22 DRC items fail, 10,898 markers in 759 of 3,795 windows, 9,662 of them in the east strip; LVS stops with a memory error of the command | `signoff run --only drc` and `--only lvs`, top run 20 |
| top setup and hold on the global route | clean | -403.9 ps (the partition's debug read path), -448.3 ps (the control reset input, into the control domain) | top run 19 |
| top setup and hold, routed and extracted | clean | -901.4 ps at SS (2,660 endpoints, partition debug read data); hold -269.4 ps at SS, -194.1 ps at FF (3,086 endpoints, result data into the partitions), with the top balanced against the partition's tree stage | `signoff run`, top run 20 |
| top slew | 100 ps | 842 pins over at SS, worst 235 ps; 172 scan outputs without a port buffer | `signoff run`, top run 20 |
| top port register skew, clock pin slew | 62.5 ps, 60 ps | 65.0 ps at SS (1 of 2,753 registers over), 108.2 ps at TT (17 pins) | `signoff run`, top run 20 |
| top static IR drop | 1.3% | 3.36% VDD, 3.69% VSS, at an SGPR macro in the west strip | `signoff run`, top run 20 |
| flat timing across both levels, setup at SS and hold | clean | -859.9 ps; -235.2 ps (SS), -135.2 ps (FF) | `scripts/check/flat_timing.sh`, top run 20 with partition run 22 |
| `clk` skew and insertion across both levels | 100 ps, 595 ps | 444.5 ps, up to 1,014.0 ps (mean 821.0) | `scripts/check/flat_timing.sh`, top run 20 with partition run 22 |
| `ctl_clk` skew and insertion | 100 ps, 700 ps | 9.4 ps, 861.2 ps | `scripts/check/flat_timing.sh`, top run 20 with partition run 22 |
| sign-off (`signoff run`) | SIGNOFF PASS at both levels | partition: SIGNOFF OPEN, 21 checks pass, open on routing, DRC, LVS, slack, clocks and slew (run 22); top: 21 checks pass, open on routing, IR drop, DRC (run apart), LVS (a memory error of the command), slack, clocks, slew and levels, and the record check without figures to compare, which have been recorded since (top run 20) | partition run 22, top run 20 |

## Using the repository

| command | what it does |
|---|---|
| `make test` | the test command: sign-off's lock, design, bench, coverage and mutant checks of the top |
| `make place-simd` | synthesis, floorplan and placement of the partition |
| `make route-simd` | the partition through scan stitching, clock tree, global routing, slew, hold and setup repair on the global route, and detailed routing |
| `make repair-simd` | slew, hold and setup repair on the extracted routed partition, then its routing again |
| `make final-simd` | the partition's final database, GDS, abstract and timing views |
| `make place-top` | synthesis, floorplan and placement of the top |
| `make early` | `signoff run --early` on both levels and the floorplan check |
| `make -k signoff` | both levels to GDS, `signoff run` on each, and the project's own checks |
| `make layout-pictures` | the pictures of both routed layouts in `runs/` |
| `make checks` | the own checks: four-state reset simulation, SLVT share, utilization and channels, clock layers, scan shift through every chain, flat timing |

The partition's stages take settings on make's command line, which their hashes follow:
`SIMD_ROUTE_FROM=10_global_route` routes the global route without its repair (the repair on the
global route takes over an hour on this partition), `SIMD_ROUTE_PASSES=N` sets the detailed
router's passes (3 by default), and `SIMD_ROUTED=10_route` finishes the first detailed route
without the repair after routing.

Tools: the machine's `signoff` command (the project's sign-off), OpenROAD and
OpenROAD-flow-scripts, Yosys with `read_slang`, Verilator, Icarus Verilog and KLayout, with the
ASAP7 platform of OpenROAD-flow-scripts. Build results go to `build/`.

## Documents

- `doc/plan.rst`: the specification, with pipeline, floorplan and clocking.
- `doc/interface.rst`: ports, registers, issue rules, resets and collisions.
- `doc/design_review.rst`: faults found in the plan and how each is covered.
- `runs/`: the table of runs and a record of each run that decided something.
- `signoff/pending`: every miss that is still open, with its figure.
- `runs/signoff.csv`: the main figures of the last recorded sign-off runs, written by
  `signoff run --record`, which the record check compares against.

## Open items and known weaknesses

- The partition's global route overflowed by 94,462 in run 16, all of it vertical, in the two
  channels between the macro columns. Overflow passes brought it to 19,218 (run 18), channels
  widened from 62.7 to 70.9 um to 6,402 (run 19), and blocked gaps over the middle macro columns
  with M5's reserve freed to 1,915 (runs 21 and 22), which is the channels' own through-traffic.
  Two detailed passes leave 19,577 router markers on run 22, mostly end-of-line and spacing
  markers on M2 to M4, 16,263 of them in the two channels. Its full sign-off run finds 2,860
  shorts in the routing check, 1,536 in LVS, and 11 of 14 DRC rule items failing.
- The partition's registers are clocked 526 ps after its `clk` pin on average (run 22, slow
  corner, routed), against about 330 ps that the 595 ps target leaves it, and its port
  registers spread over 154 ps. The tree stage now clones each clock gate for every cluster of
  about 32 of its registers and builds the trunk from the pin (run 26). Routed in two passes
  and extracted, run 26 clocks its registers 389 ps after the pin on average, against 572 ps
  for run 22 read the same way in sta, with 493 balancing buffers instead of 1,265. About 150
  ps still lie between the pin and the group buffers, the gate trees are five levels deep, and
  a few registers arrive up to 575 ps. Run 26 has no sign-off run yet.
- The repair on the global route now completes (run 23, 101 minutes): setup -103.1 ps, hold
  -28.9 ps and 497 slews on its estimates, where setup repair's flavour swaps gave back 38 ps of
  hold. Both repair stages now end with a second hold repair, which in run 24 cleared hold with
  38 buffers (+9.6 ps) while setup read -172.2 ps after legalization and the global route of the
  changes. Its first detailed pass leaves 97,906 violations, against 70,580 without the repair
  (run 25), and the second pass was stopped at 40% to end the session. The router takes about
  45 GB on the partition, which leaves no room for any other run on this machine.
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
  into their result inputs. Flat timing spreads `clk` over 444.5 ps, up to 1,014 ps. The top has
  to be rebuilt on the routed partition's views once the partition's own insertion is down.
- The control domain follows `clk` at the top's registers by the divider's delay (`ctl_clk` at
  861 ps in flat timing). The divider's toggle register takes both reset inputs, so it is a port
  register and cannot be clocked earlier than the other port registers; clocking it ahead needs
  the reset inputs registered in front of it.
- The flat timing script's stitched parasitics leave 32,352 of 77,264 drivers unannotated or
  partial, among them the partitions' port buffers, so its figures are not final.
- Two mutants of the top survive and are taken as invisible at the ports: the store handshake
  with `st_valid` stuck at 1 (the top never raises `st_ready` to a partition that offers
  nothing) and a one-cycle shift of the reset hold while `ctl_clk` is stopped and the control
  domain is in reset either way. One mutant of the partition survives: the store mask register
  loaded every cycle instead of on capture, which is seen only while `st_valid` is low, since
  the queue head and quarter change only on a handshake. None has a test.
- The four-state simulation runs on the synthesized netlists, since Icarus cannot read the
  RTL's variable indices into multi-dimensional packed arrays.
- The scan shift simulation has no delays, so it does not show shift hold.
- RTL freeze is declared (`runs/rtl_freeze.rst`): the RTL last changed for the bank select
  chains (run 16), and no run since has called for a change. After the freeze, an RTL change
  needs a reason from a report, a review or a failing test, named in its commit.
