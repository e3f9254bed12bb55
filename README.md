# Balustrade-VRF

Balustrade-VRF is the vector register file and operand delivery of one GPU compute unit: four
16-lane SIMDs, each with 128 vector registers of 64 lanes, delivering three 512-bit operands per
cycle to its ALU and taking results, load returns and store reads in the free slots of its banks.
It is built on ASAP7 for 800 MHz at the slow corner and a 15-year automotive grade. The partition
`vrf_simd` (16 SRAMs) is hardened once and placed four times in the top `vrf_top` (4 SRAMs).

**Status: not signed off.** Both levels are placed on their designed floorplans within the
placement timing goal (partition run 12, top runs 12 and 13). The partition has been taken
through scan stitching, clock tree and global routing, where it overflows badly (record 12).
Its first pass of detailed routing was stopped at 60% with 141,932 violations. The top has a
first clock tree on a copy of its placement, but no routing yet. Neither level has had a full
`signoff run`. Every known miss is listed in `signoff/pending`. The figures come from the runs
named below, made with the scripts of this commit except where a record says otherwise.

![placed partition](runs/vrf_simd_placed.png)

## Targets and results

The figures below come from the runs named in the last column (records in `runs/`). Figures of
the SRAM paths rest on the typical-only SRAM view and are estimates.

| target | required | measured | run |
|---|---|---|---|
| sustained issue, cycles per operation per SIMD | at most 4.0 | 4.0 | bench `test=workload` |
| bench runs passing | all | 12 of 12 | `make test` |
| mutants caught (all, control) | 85%, 70% | 97%, 95% (29 of 30 with 1 equivalent, 19 of 20) | `make test` |
| line and branch coverage | 90% | 99.0%, 97.7% | `make test` |
| four-state reset simulation, unknown control outputs | none | none of 40 | `make check-four-state` |
| scan shift through every chain from the top ports | all chains | 172 of 172 (partition chains 315 to 316 flops, top chains 357 to 485) | `make scan-shift`, on partition run 12 and top run 13 |
| partition cells, synthesized | about 29,000 (planned, corrected to 58,000) | 58,183; 58,324 with the per-lane select registers kept apart | partition runs 12 and 14 |
| partition cells, after clock tree and hold repair | | 137,414 (19,546 hold buffers) | partition run 12 |
| partition utilization | 56% | 56.0% at floorplan, 58.4% placed, 61% after the clock tree | partition run 12 |
| partition setup WNS at SS, placed | no worse than -62 ps at this stage | -1.6 ps | partition run 12 |
| partition setup and hold after the clock tree | clean | -82.9 ps, -98.1 ps | partition run 12 |
| partition global route overflow | none | 200,569 | partition run 12 |
| top setup WNS at SS, placed | no worse than -62 ps at this stage | +20.5 ps (partition of run 10) | top run 12 |
| top hold at FF, placed | clean | +0.3 ps | top run 12 |
| SLVT share | at most 35% | 3.6% partition, 0% top | partition run 12, top run 13 |
| channels between partitions | at most 8 um | 7.92 and 7.94 um | top run 13 |
| die outline | about 1.2:1 | 1.33:1 (run 10 partition), 1.44:1 (run 12 partition) | top runs 12 and 13 |
| clock skew, insertion | 100 ps; 595 ps and 700 ps | partition flops alone spread over 200 ps, mean 403 ps; top registers at 703 ps, `ctl_clk` 659 ps (estimates) | partition run 11, top run 14 |
| routing, DRC, LVS, IR drop, sign-off | pass | not run yet | |

## Using the repository

| command | what it does |
|---|---|
| `make test` | the test command: sign-off's lock, design, bench, coverage and mutant checks of the top |
| `make place-simd` | synthesis, floorplan and placement of the partition |
| `make route-simd` | the partition through scan stitching, clock tree and routing |
| `make final-simd` | the partition's final database, GDS, abstract and timing views |
| `make place-top` | synthesis, floorplan and placement of the top |
| `make early` | `signoff run --early` on both levels and the floorplan check |
| `make -k signoff` | both levels to GDS, `signoff run` on each, and the project's own checks |
| `make checks` | the own checks: four-state reset simulation, SLVT share, utilization and channels, clock layers, scan shift through every chain, flat timing |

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

- The partition does not route. Its global route overflows by 200,569 (run 12): vertically in
  the channels, where each lane half's staging, write and merge logic sits between two walls
  of SRAM pins, and horizontally over the outer macro columns, which wires can cross only on M6.
  Widening the channels took 15% off the overflow. Routing channels between the macro rows
  (run 13, stopped before its global route) are the next step, and would also bring the top
  near its 1.2:1 outline.
- The clock tree builder gives the 36 clock gates a branch of their own, so the flops' clock
  arrival spreads over 200 ps and scan links between gated groups miss hold by up to 116 ps
  after hold repair. Stitching each gate's flops together was tried on run 12's placement and
  cost three times the scan wire.
- Two mutants survive and are taken as invisible at the ports: the store handshake with
  `st_valid` stuck at 1 (the top never raises `st_ready` to a partition that offers nothing)
  and a one-cycle shift of the reset hold while `ctl_clk` is stopped and the control domain is
  in reset either way. Neither has a test.
- The four-state simulation runs on the synthesized netlists, since Icarus cannot read the
  RTL's variable indices into multi-dimensional packed arrays.
- The scan shift simulation takes about six minutes and has no delays, so it does not show
  shift hold.
