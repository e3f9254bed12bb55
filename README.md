# Balustrade-VRF

Balustrade-VRF is the vector register file and operand delivery of one GPU compute unit: four
16-lane SIMDs, each with 128 vector registers of 64 lanes, delivering three 512-bit operands per
cycle to its ALU and taking results, load returns and store reads in the free slots of its banks.
It is built on ASAP7 for 800 MHz at the slow corner and a 15-year automotive grade. The partition
`vrf_simd` (16 SRAMs) is hardened once and placed four times in the top `vrf_top` (4 SRAMs).

**Status: not signed off.** Both levels have been taken from RTL to GDS with the committed
scripts, and `signoff run` has run on each. The partition's first complete sign-off run (run 16,
one detailed pass over an overflowing global route) passes 16 checks and fails on routing, DRC,
LVS, slack, slew, clocks and IR drop. Runs 17 to 19 balance its clock tree, fix its grid and
widen the channels between the macro columns; run 19, routed with three detailed passes, leaves
14,562 router markers over a global route with 6,402 overflow. Runs 21 and 22 block the gaps
over the two middle macro columns and free M5's reserve, which brings the global route overflow
to 1,915; run 22, rebuilt from an empty build folder and routed with two detailed passes,
leaves 19,577 markers. The top was last routed in detail in top run 17 (200,550 violations, its
first sign-off run passing 19 checks); top run 19 rebuilds it through global route on the
partition of run 22, with 20,028 overflow. The RTL is frozen (`runs/rtl_freeze.rst`). Every
known miss is listed in `signoff/pending`. The figures come from the runs named below, made with
the scripts of this commit except where a record says otherwise.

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
stages changed after run 22 in f659ad1).

| target | required | measured | run |
|---|---|---|---|
| sustained issue, cycles per operation per SIMD | at most 4.0 | 4.0 | bench `test=workload` |
| bench runs passing | all | 15 of 15 | `make test` |
| mutants caught (all, control) | 85%, 70% | top 96.7%, 95.0%; partition 96.7%, 100% | `make test`; partition `signoff run --only mutants` |
| line and branch coverage | 90% | top 99.0%, 97.7%; partition 100%, 100% | `make test`; partition `signoff run --only coverage` |
| gate-level bench from random and all-ones registers | all pass | partition 24 of 24 | partition `signoff run --only gatesim` on run 16 |
| four-state reset simulation, unknown control outputs | none | none of 40 | `make check-four-state`, on partition run 16 and top run 15 |
| scan shift through every chain from the top ports | all chains | 172 of 172 | `make scan-shift`, on partition run 16 and top run 15 |
| partition cells, synthesized | about 29,000 (planned, corrected to 58,000) | 69,112 with the bank select chains | partition run 16 |
| partition cells after clock tree and repair | | 132,708 | partition run 17 |
| partition utilization | 56% | 54% placed, 57% after the clock tree, 56.7% routed (run 19: 55.9% at floorplan) | `make check-figures`, partition run 22 |
| partition clock arrival at flops and SRAMs | skew 100 ps, insertion about 330 ps of the 595 | 428 to 498 ps from `clk` (placement parasitics, slow corner); 343 to 556 ps on the routed tree of run 16 | partition run 17 |
| partition port register skew, clock pin slew | 62.5 ps, 60 ps | 105.4 ps at SS, 292 ps at TT | `signoff run`, partition run 16 |
| partition setup and hold after the clock tree | clean | -11.2 ps, -47.1 ps (18 hold buffers) | partition run 17 |
| partition setup at SS and hold at FF, routed and extracted | clean | -295.2 ps (427 endpoints), output setup -203.0 ps, hold -128.8 ps (2,507 endpoints), without repair; run 19: -861.5 ps, -201.1 ps | `signoff run --only slack`, partition runs 22 and 19 |
| partition slew | 100 ps | 5,954 pins over at SS, worst 863 ps, without repair; run 19: 5,545 pins, worst 2.14 ns | `signoff run --only electrical`, partition runs 22 and 19 |
| partition static IR drop | 0.7% | 0.44% VDD, 0.48% VSS | `signoff run --only`, partition run 18 |
| partition global route overflow | none | 94,462 (run 16); 19,218 after ten passes (run 18); 6,402 with the wider channels (run 19); 1,915 with the gaps over the middle columns blocked (runs 21 and 22) | partition runs 16, 18, 19, 21 and 22 |
| partition DRC and LVS | clean | 11 of 14 DRC rule items fail in 162 of 806 windows (M4.S.1 214, M4.S.2 206, M4.AUX.3 176); 1,536 shorts (run 19: 1,102) | `signoff run --only`, partition run 22 |
| partition detailed route markers | none | 84,825 after one pass (run 18); 14,562 after three passes (run 19); 19,577 after two passes (run 22) | partition runs 18, 19 and 22 |
| clock nets above the last buffer level off M5 and M6 (partition), M6 and M7 (top) | none | 833.4 um on 170 nets (run 16: 6,620 um on 157); 128.9 um on 22 nets | `make check-clock-layers`, partition run 22; top run 17 |
| SLVT share | at most 35% | 6.8% partition (9,543 of 140,298 cells) | `make check-figures`, partition run 22 |
| die outline | about 1.2:1 | 685.422 x 546.48 um, 1.254:1, with the wider partition of run 19 (top run 15: 1.200:1) | top run 19 |
| channels between partitions | at most 8 um | 7.968 and 7.944 um | top run 15 |
| top global route overflow | none | 20,028 with the link stage fenced (top run 16: 57,537) | top run 19 |
| top detailed route violations | none | 200,550 after two passes | top run 17 |
| top setup and hold on the global route | clean | -403.9 ps (the partition's debug read path), -448.3 ps (the control reset input, into the control domain) | top run 19 |
| top setup and hold, routed and extracted | clean | -562.6 ps at SS (1,960 endpoints), scan outputs -892.8 ps in mode func; hold -142.1 ps | `signoff run`, top run 17 |
| top slew | 100 ps | 2,983 pins over at SS, worst 332 ps | `signoff run`, top run 17 |
| top static IR drop | 1.3% | 3.6% VDD, 4.7% VSS, at an SGPR macro in the west strip | `signoff run`, top run 17 |
| flat timing across both levels, setup at SS and hold | clean | -738.1 ps; -142.1 ps (SS), -134.7 ps (FF) | `make flat-timing`, top run 17 with partition run 16 |
| `clk` skew and insertion across both levels | 100 ps, 595 ps | 501.8 ps, up to 880.5 ps (mean 763.7) | `make flat-timing`, top run 17 with partition run 16 |
| `ctl_clk` skew and insertion | 100 ps, 700 ps | 15.8 ps, 653.9 ps | `make flat-timing`, top run 17 with partition run 16 |
| sign-off (`signoff run`) | SIGNOFF PASS at both levels | partition: SIGNOFF FAIL, 16 checks pass (run 16); top: 19 checks pass; slack, slew, clocks and IR drop fail, LVS stops on a memory error of the command, and the run was stopped with 50 of its 726 DRC windows done and its routing and mutant checks unfinished | partition run 16, top run 17 |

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

## Open items and known weaknesses

- The partition's global route overflowed by 94,462 in run 16, all of it vertical, in the two
  channels between the macro columns. Overflow passes brought it to 19,218 (run 18), channels
  widened from 62.7 to 70.9 um to 6,402 (run 19), and blocked gaps over the middle macro columns
  with M5's reserve freed to 1,915 (runs 21 and 22), which is the channels' own through-traffic.
  Two detailed passes leave 19,577 router markers on run 22 (three passes left 14,562 on run
  19), mostly end-of-line and spacing markers on M2 to M4, 16,263 of them in the two channels
  and 943 over the middle macro columns. DRC and LVS of run 22 find 11 of 14 DRC rule items
  failing and 1,536 shorts (run 19: 1,102).
- The partition's tree of run 16 spreads the flops' and SRAMs' clock arrival from 343 to 556
  ps, and its sign-off run fails port register skew (105.4 ps) and clock pin slew (292 ps on
  60 pins). The balanced tree of run 17 spreads them from 428 to 498 ps before routing, at a
  mean insertion of about 450 ps against about 330 ps left to the partition.
- The repair after routing (run 20, on run 19) estimates -645.6 ps of setup and -32.7 ps of hold
  before its changes are routed in detail, which has not run. The repair on the global route
  (run 22) cleared hold in both modes with 4,412 buffers and took the slews from 2,615 to 426,
  but took over an hour, since every buffer brings the global route up to date over the whole
  grid; its setup repair removed repeaters of long wires and made setup worse, and 198 repair
  buffers found no place, so it wrote no database. Both faults are fixed in the scripts and the
  stage has not run again, so run 22 was routed without it.
- The command's LVS check of the top cannot run on this 48 GB machine: signoff 1.6 asked for an
  89 GiB array, and signoff 1.6d grew to 47 GB and was stopped by the kernel for memory (top
  run 17). The item stays open as a fault of the command; until it runs, the top's shorts are
  judged only by the router's count and the partition's by its own LVS run.
- The top's detailed route leaves 200,550 violations (top run 17), two thirds of the listed
  markers in the east strip around the link stage, where the global route overflowed most.
  Its setup miss of -719 ps is at the scan outputs in mode func, whose chains cross the die.
- The top's tree is balanced against the partition's clocked view: the routed partition of run
  19 gave 443 ps of insertion, the tree stage of run 22 310 ps (top run 19), so the top's figures
  on the global route move once it is rebuilt on a routed partition. The insertion targets of
  595 ps (`clk`) and 700 ps (`ctl_clk`) are missed on the routed levels (top run 17 with
  partition run 16: up to 880.5 ps).
- The control domain follows `clk` by the divider's delay (237 ps in top run 19), and the paths
  into it miss hold at the top (-448.3 ps at the control reset input). Their hold repair is kept
  off while both corners share a session; a repair with one corner loaded has not been written.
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
