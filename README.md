# Balustrade-VRF

Balustrade-VRF is the vector register file and operand delivery of one GPU compute unit: four
16-lane SIMDs, each with 128 vector registers of 64 lanes, delivering three 512-bit operands per
cycle to its ALU and taking results, load returns and store reads in the free slots of its banks.
It is built on ASAP7 for 800 MHz at the slow corner and a 15-year automotive grade. The partition
`vrf_simd` (16 SRAMs) is hardened once and placed four times in the top `vrf_top` (4 SRAMs).

<img src="runs/vrf_top_routed.png" width="360" alt="routed vrf_top, top run 27">

The routed top of top run 27: the four partitions in a 2x2 array, the scalar memories in the
west strip and the link stage in the east strip.

**Status: not signed off. Release 1.0 is commit af5da79** (record "Release 1.0"). It was built
from a clean checkout with `make -k final-simd` and `make -k -j 2 signoff`, and neither level
reaches SIGNOFF PASS. The RTL is frozen, and five changes have been made under the freeze since
(record "RTL freeze"). The latest, 26c1f31, holds the AXI4-Lite ready and valid outputs low
through the first reset after power-up, which they kept at their power-up values where the
clock divider powered up stopped. It changes the top alone. The latest layouts are partition
run 33, built with the RTL of 37c76e6 from an empty build folder, and top run 27, built on it
from synthesis with the RTL of 26c1f31. Both use the committed scripts. No ECO scripts or metal
patches exist, so none is left out of the build.
Every known miss is listed in `signoff/pending`, and the run history is kept in
`runs/history.rst`.

## What is closed and what is open

Closed: the function of the RTL (every bench run, line and branch coverage, mutants,
equivalence and clock domain crossings pass in sign-off), the sustained issue rate of full-mask
operations, the four-state reset simulation, the AXI4-Lite outputs through both resets from
random power-up states, scan shift through all 172 chains, the partition's static IR drop, the
SLVT share, the partition's utilization and the channel widths. The top's port register skew,
met on top run 26, misses by 0.7 ps on one register of top run 27. Flat timing annotates every
net. Both levels' hand-off views are written and read back (see below).

The partition's DRC and LVS pass and its router leaves 5 markers, and the gate-level bench
passes 24 of 24 runs at both levels (run 33 signed off again at 0fd1622, top run 27). The hand-off's timing models are
generated from each level's port timing and agreed with it within 1.1 ps at every port and
corner, the AXI4-Lite port included, on run 31 and top run 25; the views were not written again
for the latest layouts.

Open at both levels: routing (5 markers at the partition's SRAM pins; at the top, 95,051 over
its congested east strip), setup and hold, slew, and the clocks (insertion, skew across the
hierarchy, port register skew, clock pin slew and clock layers). Open at the top alone: DRC
(18 of 21 rule items, 10,161 markers, top run 27), LVS (the check cannot run on this machine),
levels, and the static IR drop (1.79% and 2.09% with the partitions' power counted, top run
27). With one staging row, partial writes of up to two sources take eight cycles against
four, a listed miss. Flat timing across both levels fails on slack and clocks. Three mutants survive, two at the
top and one in the partition, and `make check-mutant-survivors` compares each with the original
RTL (`runs/mutant_survivors.rst`). A proof shows the top's store handshake (98, drawn as 99
before the stop mark) equivalent under the interface's rules. The top's stop mark without its
stop register (15) differs only before C(S+4) of the power-up reset, where the outputs are
undefined. That rests on a comparison over 4,000 random power-ups, not on a proof. The
partition's store mask (22, drawn as 23 on the RTL of run 31) agrees only while `st_valid` is
high, so it stays a survivor.

## Targets and results

The figures below come from the runs named in the last column (records in `runs/`). Figures of
the SRAM paths rest on the typical-only SRAM view and are estimates. Clock and slack figures
before detailed routing use placement or global-route parasitics.

| target | required | measured | run |
|---|---|---|---|
| sustained issue, cycles per operation per SIMD | at most 4.0 | 4.0 | bench `test=workload` |
| issue of partial-mask writes of up to two sources, cycles per operation per SIMD | at most 4.0 | 8.0 with one staging row, a miss | bench `test=partial+partial_rate` at 3634334 |
| bench runs passing | all | 15 of 15 | `make test` at 3405b1a |
| mutants caught (all, control) | 85%, 70% | top 96.7%, 95.0%, survivor 98 proved equivalent, survivor 15 equal from C(S+4) of the power-up reset on over 4,000 random power-ups; partition 96.7%, 100%, survivor 23 equal only while `st_valid` is high | `make test` at 3405b1a; partition sign-off of run 33; `make check-mutant-survivors` |
| line and branch coverage | 90% | top 99.0%, 97.7%; partition 100%, 100% | `make test` at 3405b1a; partition sign-off of run 33 |
| AXI4-Lite ready and valid outputs through both resets, from random power-up states | low from C(S+4), the stop mark's two-cycle rule met | 4,000 power-ups, no failure | `make check-stop-mark` at 3405b1a |
| gate-level bench from random and all-ones registers | all pass | partition 24 of 24 (run 33); top 24 of 24 (top run 27) | `signoff run`, run 33 and top run 27 |
| four-state reset simulation: unknown control outputs; a store from each SIMD alone on each link after reset; AXI4-Lite ready and valid outputs from C(S+4) of the power-up reset, and a read of `ID` in C(R) | none; every store taken; all 0, the read answered | none of 40; 32 of 32 quarters taken, none unknown; 0 of 45 samples not 0, OKAY and 0x56524601 | `make check-four-state` on the netlists of run 33 and top run 27, and `make check-four-state-rtl` on the RTL of 26c1f31 |
| scan shift through every chain from the top ports | all chains | 172 of 172 | `scripts/check/scan_shift.sh` on run 33 and top run 27 |
| partition cells, synthesized | about 29,000 (planned, corrected to 58,000, then to the 69,112 of run 16) | 67,652 | `signoff run`, run 33 |
| partition cells, final | | 125,125 without taps and fillers (release 1.0: 133,715) | `make check-figures` script on run 33 |
| partition utilization | 56% | 55.2% final (release 1.0: 56.0%) | `make check-figures` script on run 33 |
| partition clock arrival at flops and SRAMs | skew 100 ps, insertion about 330 ps of the 595 | mean 448.4 ps from `clk` at the port registers at SS (release 1.0: 345.0 ps); group means 427.4 to 470.5 ps at the tree stage | `signoff run` and tree stage log, run 33 |
| partition port register skew, clock pin slew | 62.5 ps, 60 ps | 100.7 ps at SS (4 of 5,294 registers over), 75.6 ps at TT (4 pins) | `signoff run`, run 33 |
| partition setup and hold at the tree stage | clean | -28.4 ps, -52.9 ps (scan free) | tree stage log, partition of release 1.0 |
| partition setup at SS and hold, routed and extracted | clean | setup -164.1 ps (289 endpoints, from the sequencer's phase register to the banks' debug registers), output setup -212.0 ps (184 endpoints, the relay of the store bus), hold -54.5 ps at SS and -86.9 ps at FF (329 endpoints), without repair (release 1.0: -213.1, -329.3, -128.9 ps) | `signoff run`, run 33 |
| partition slew | 100 ps | 5,540 pins over at SS, worst 564.6 ps, without repair (release 1.0: 6,322) | `signoff run`, run 33 |
| partition static IR drop | 0.7% | check passes (run 22: 0.50%) | `signoff run`, run 33 |
| partition global route overflow | none | 473, at the macro corners (release 1.0: 1,544) | run 33 |
| partition DRC, LVS and routing check | clean | DRC and LVS pass; routing check fails 4 of 9 items on 5 metal spacing markers at two SRAMs' pins | `signoff run`, run 33 |
| partition detailed route markers | none | 5, after three passes (10,696) and 15 marker-repair passes | run 33 |
| clock nets above the last buffer level off M5 and M6 (partition), M6 and M7 (top) | none | partition 522.9 um on 144 nets (run 33; release 1.0: 520.0 um on 145); top 161.3 um on 21 nets (top run 27; release 1.0: 95.7 um on 19) | `make check-clock-layers` and `check-clock-layers-top` scripts |
| SLVT share | at most 35% | 7.7% partition (9,627 of 125,125 cells, run 33); 0.4% top (294 of 71,468, top run 27) | `make check-figures` and `check-figures-top` scripts |
| die outline | about 1.2:1 | 685.422 x 546.48 um, 1.254:1 | top of release 1.0 |
| channels between partitions | at most 8 um | 7.920 and 7.944 um | `check-figures-top` script, top run 27 |
| top global route overflow | none | 19,464 (release 1.0: 19,902) | top run 27 |
| top detailed route violations | none | 119,287 and 95,051 after the two passes (release 1.0: 116,824 and 93,898; top run 20: 94% of the listed markers in the east strip); on top run 25 a marker-repair pass took 94,698 only to 91,725 in 40% of its regions | top run 27 |
| top DRC and LVS | clean | 18 of 21 DRC items fail, 10,161 markers in 759 of 3,795 windows, about 93% of them in the east strip (top run 20: 10,898); LVS stops with a memory error of the command, again on top run 27 after 28 minutes under an 80 GiB limit | `signoff run --only drc` and `--only lvs`, top run 27 |
| top setup and hold on the global route | clean | -282.9 ps, -338.2 ps | top run 27 |
| top setup and hold, routed and extracted | clean | setup -314.3 ps at SS (2,403 endpoints, partition store data into the link stage); hold -113.8 ps at SS, -107.9 ps at FF (656 endpoints), -215.9 ps at SS in mode shift (release 1.0: -363.9, -262.6 ps) | `signoff run`, top run 27 |
| top slew | 100 ps | 845 pins over at SS, worst 207.1 ps (release 1.0: 827) | `signoff run`, top run 27 |
| top port register skew, clock pin slew | 62.5 ps, 60 ps | 63.2 ps at SS (1 of 2,756 registers over); 166.4 ps at TT (19 pins) | `signoff run`, top run 27 |
| top static IR drop | 1.3% | 1.79% VDD, 2.09% VSS with the partitions' power in the run; 1.16%, 0.93% with the top's own 36 mW (top run 24; release 1.0: 3.35%, 3.68%) | `signoff run`, top runs 27 and 24 |
| flat timing across both levels, setup at SS and hold | clean | every net annotated: -274.8 ps; -113.8 ps (SS), -107.9 ps (FF) in mode func, -215.9 ps (SS) in mode shift (release 1.0: -418.6, -242.8, -128.5 ps) | `scripts/check/flat_timing.sh`, top run 27 (top run 23 for release 1.0) |
| `clk` skew and insertion across both levels | 100 ps, 595 ps | 145.9 ps over 56,351 registers, the divider's toggle register left out as part of the `ctl_clk` tree; up to 884.6 ps (mean 771.4) at SS | `scripts/check/flat_timing.sh`, top run 27 |
| `ctl_clk` skew and insertion | 100 ps, 700 ps | 5.5 ps, 729.1 ps at SS (release 1.0: 974.9 ps) | `scripts/check/flat_timing.sh`, top run 27 |
| sign-off (`signoff run`) | SIGNOFF PASS at both levels | partition: SIGNOFF OPEN, 24 checks pass, open on routing, slack, clocks and slew (run 33, again at 0fd1622); top: SIGNOFF PARTIAL without drc and lvs, 21 checks pass, open on routing, ir, slack, clocks, slew and levels (top run 27) | run 33, top run 27 |

The commits at which the runs named above were made, as the run history records them:

| run | commit |
|---|---|
| release 1.0 | a clean checkout of af5da79 (`runs/release_1_0.rst`); its partition finished again at dece304 for the checks that its netlist stopped |
| `make test` (bench, coverage and mutants of the top) | eb5580e, a clean checkout (record "RTL freeze"); at the freeze, b8c3d8d |
| partition run 16 | sign-off at 18fb119, coverage and mutants again at 7271922, gate-level check at 3d1e0e5 |
| partition run 17 | ec06ec6, global route at 2ecef93 |
| partition run 18 | a4a1e54, routed and finished at d596ec5, partial sign-off run at 8113eb5 |
| partition run 19 | 8113eb5, routing at 4c54589, partial sign-off run at 09067a0 |
| partition run 21 | f343845 |
| partition run 22 | scripts of 6b500f7 (repair stages changed after it in f659ad1), full sign-off run at 1cc86b6 |
| partition runs 23, 24 and 25 | 1cc86b6, dd60b57 and 6060b1b |
| partition run 26 | scripts of 22391f0 (tree stage and global route), recorded routed in 0ba23f3 and its sign-off timing in fcc64a2 |
| partition run 27 | scripts of 1b514be (synthesis to global route), one detailed pass with `ROUTE_PASSES=1` |
| top run 17 | routed at 18fb119, finished and timed flat at 54918ef, sign-off run at f955796 |
| top run 19 | scripts of 6b500f7 |
| top run 20 | routed at 1cc86b6, finished, signed off and timed flat at c726216, DRC and LVS at e155c46 |
| top runs 22 and 23 | the grid of 9692bfd rebuilt on release 1.0's routed top (power and IR only); flat timing of release 1.0 with the scripts of d307fd3 |
| partition run 31 | 9692bfd from an empty build folder, signed off with the same scripts at 405ebce, its gate-level bench again with the RTL of 399fabb, figures recorded in ef6f6b0 |
| top run 24 | 9692bfd from synthesis on release 1.0's routed partition finished again at dece304; signed off, timed flat and handed off with the scripts of 9f97adc and the RTL of 9692bfd |
| partition run 32 | run 31's routed database continued to the router's end and finished with the scripts of 97e686e; signed off there without the lock beside the checkout |
| top run 25 | 7dcc94a from synthesis on partition run 31; signed off, timed flat and handed off at e8e7a82 |
| partition run 33 | 37c76e6 from an empty build folder, signed off at 7a5d614 with the same scripts |
| top run 26 | the RTL of 37c76e6 and the scripts of c9848d6, from synthesis on run 33; signed off, timed flat and checked with the same scripts |
| top run 27 | the RTL and constraints of 26c1f31 and the scripts of c9848d6, from synthesis on run 33; signed off (after run 33's sign-off again at 0fd1622), timed flat and checked with the same files |
| `make test` after 26c1f31 | 3405b1a, with the power-up check in every bench run and part axi_power_up: 15 of 15 runs, lines 99.0%, branches 97.7%, mutants 96.7%, control 95.0% |
| `make test` after 37c76e6 | 5c3142c, with the bench's new debug_return, reset_return, axi_reset and partial_rate parts: 15 of 15 runs, lines 99.0%, branches 97.7%, mutants 100%, control 95.0% |
| `make test` after 399fabb | 15 of 15 runs, lines 99.0%, branches 97.7%, mutants 100%, control 95.0% (record "RTL freeze") |

## Using the repository

| command | what it does |
|---|---|
| `make test` | the test command: sign-off's lock, design, bench, coverage and mutant checks of the top |
| `make place-simd` | synthesis, floorplan and placement of the partition |
| `make route-simd` | the partition through scan stitching, clock tree, global routing and detailed routing |
| `make global-repair-simd` | slew, hold and setup repair on the partition's global route |
| `make repair-simd` | slew, hold and setup repair on the extracted routed partition, then its routing again |
| `make final-simd` | the partition's final database, GDS, abstract and timing views |
| `make place-top` | synthesis, floorplan and placement of the top |
| `make early` | `signoff run --early` on both levels and the floorplan check |
| `make -k signoff` | both levels to GDS, `signoff run` on each, and the project's own checks |
| `make handoff` | the hand-off views of both levels under `build/handoff/`, each read back, with a manifest (`doc/integration.rst`) |
| `make layout-pictures` | the pictures of both routed layouts in `runs/` |
| `make check-mutant-survivors` | the proofs and comparisons of the surviving mutants against the original RTL |
| `make check-stop-mark` | the stop mark's rule and the AXI4-Lite outputs through both resets, on the RTL from random power-up states (`RTL_DIR`, `SEED`, `POWER_UPS` and `TRACE` select another RTL folder, seed, count or a power-up to trace) |
| `make checks` | the own checks: four-state reset simulation, SLVT share, utilization and channels, clock layers, scan shift through every chain, flat timing |

The partition's stages take settings on make's command line, which their hashes follow:
`SIMD_ROUTE_FROM=10_1_global_repair` routes the repaired global route (the default routes the
global route itself, since the repair made the first detailed pass worse in run 25),
`SIMD_ROUTE_PASSES=N` sets the detailed router's rip-up passes (3 by default),
`SIMD_ROUTE_END_PASSES=N` bounds the marker-repair passes that follow them (64 by default, the
router's own end), and `SIMD_ROUTED` names the routed database that is finished: `10_2_route_end`
(the default), `10_route` or `12_repair_route` (the repair after routing and its route). Repeat a
setting on every make call that reaches its stage, since a changed value reruns the stage.

Tools: the machine's `signoff` command (the project's sign-off), OpenROAD and
OpenROAD-flow-scripts, Yosys with `read_slang`, Verilator, Icarus Verilog and KLayout, with the
ASAP7 platform of OpenROAD-flow-scripts. Build results go to `build/`. A level is signed off
only when `signoff run` ends with SIGNOFF PASS.

## Documents

- `doc/plan.rst`: the specification, with pipeline, floorplan, clocking, and the sizes and
  margins derived from the frozen design.
- `doc/interface.rst`: ports, registers, issue rules, resets and collisions.
- `doc/integration.rst`: placing the block in the chip (outline, pins, supply, clocks, resets,
  port budgets, scan, estimates and open misses).
- `doc/design_review.rst`: faults found in the plan and how each is covered.
- `runs/`: the table of runs and a record of each run that decided something.
- `runs/history.rst`: the state after the latest runs, the commits of the runs, and the open
  items with their history.
- `signoff/pending`: every miss that is still open, with its figure.
- `runs/signoff.csv`: the main figures of the last recorded sign-off runs, written by
  `signoff run --record`, which the record check compares against.
