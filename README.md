# Balustrade-VRF

Balustrade-VRF is the vector register file and operand delivery of one GPU compute unit: four
16-lane SIMDs, each with 128 vector registers of 64 lanes, delivering three 512-bit operands per
cycle to its ALU and taking results, load returns and store reads in the free slots of its banks.
It is built on ASAP7 for 800 MHz at the slow corner and a 15-year automotive grade. The partition
`vrf_simd` (16 SRAMs) is hardened once and placed four times in the top `vrf_top` (4 SRAMs).

**Status: not signed off.** The partition is taken from RTL through placement, scan stitching,
clock tree, global routing, one pass of detailed routing and GDS with the committed scripts
(run 16). The detailed route leaves 96,850 violations, since the global route still overflows,
and the first full `signoff run` of the partition, stopped before its DRC and clock checks
ended, lists its misses (below).
The top is floorplanned at 1.2:1 around that partition, placed, given its clock tree and routed
globally (top runs 15 and 16). Its detailed routing has not been run to the end, so the top has
no GDS. Every known miss is listed in `signoff/pending`. The figures come from the runs named
below, made with the scripts of this commit except where a record says otherwise.

![routed partition, run 16](runs/vrf_simd_routed.png)

## Targets and results

The figures below come from the runs named in the last column (records in `runs/`). Figures of
the SRAM paths rest on the typical-only SRAM view and are estimates. Clock and slack figures
before detailed routing use placement or global-route parasitics.

| target | required | measured | run |
|---|---|---|---|
| sustained issue, cycles per operation per SIMD | at most 4.0 | 4.0 | bench `test=workload` |
| bench runs passing | all | 15 of 15 | `make test` |
| mutants caught (all, control) | 85%, 70% | 96.7%, 95.0% (2 survivors, listed below) | `make test` |
| line and branch coverage | 90% | 99.0%, 97.7% | `make test` |
| four-state reset simulation, unknown control outputs | none | none of 40 | `make check-four-state`, on partition run 16 and top run 15 |
| scan shift through every chain from the top ports | all chains | 172 of 172 | `make scan-shift`, on partition run 16 and top run 15 |
| partition cells, synthesized | about 29,000 (planned, corrected to 58,000) | 69,112 with the bank select chains | partition run 16 |
| partition cells after clock tree and repair | | 132,171 | partition run 16 |
| partition utilization | 56% | 55.9% at floorplan, 56% placed, 58.4% after the clock tree | partition run 16 |
| partition setup and hold after the clock tree | clean | -5.2 ps, -100.5 ps (about 12,000 scan inputs, placement parasitics) | partition run 16 |
| partition setup at SS and hold at FF, routed and extracted | clean | -67.2 ps (186 endpoints), -84.3 ps (586 endpoints) | `signoff run`, partition run 16 |
| partition slew | 100 ps | 3,134 pins over at SS, worst 321 ps | `signoff run`, partition run 16 |
| partition LVS | clean | 4,484 shorts | `signoff run`, partition run 16 |
| partition global route overflow | none | 94,462 (200,569 in run 12) | partition run 16 |
| partition detailed route violations | none | 96,850 after one pass | partition run 16 |
| clock nets above the last buffer level off M5 and M6 | none | 6,620 um on 157 nets | `make check-clock-layers`, partition run 16 |
| partition clock arrival at flops and SRAMs | skew 100 ps, insertion about 330 ps of the 595 | 343 to 556 ps from the partition's `clk` pin (slow corner) | partition run 16 |
| SLVT share | at most 35% | 5.7% partition | partition run 16 |
| die outline | about 1.2:1 | 655.776 x 546.48 um, 1.200:1 | top run 15 |
| channels between partitions | at most 8 um | 7.968 and 7.944 um | top run 15 |
| top global route overflow | none | 57,537 | top run 16 |
| top setup and hold on the global route | clean | -718.9 ps (scan outputs in mode func), -210.6 ps | top run 16 |
| `clk` insertion at the top's registers, `ctl_clk` insertion and skew | 595 ps, 700 ps, 100 ps | 611 to 782 ps; 687 ps, 12 ps | top run 16 (global route) |
| sign-off (`signoff run`) | SIGNOFF PASS at both levels | partition: one full run (run 16), stopped with its DRC windows, clock checks and slow-corner timing audits unfinished; lock, size, placement, equivalence, crossings, grid and corners pass, and the misses are in `signoff/pending`; top: not run | partition run 16 |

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

- The partition's global route still overflows by 94,462 (run 16), all of it vertical, in the
  lower half of the two channels between the macro columns. Routing channels between the macro
  rows cleared the horizontal overflow (run 15), and the bank select chains took the vertical
  overflow from 324,094 to 94,462 (run 16). One detailed pass left 96,850 violations, and a
  second pass ran at half its pace with the machine's 48 GB of memory full.
- The partition's clock tree spreads the flops' and SRAMs' clock arrival from 343 to 556 ps
  (run 16), against a skew of 100 ps across both levels and about 330 ps of insertion left to
  the partition. About 12,000 scan inputs miss hold by up to 101 ps after repair. A tree of the
  project's own, built by recursive bisection, gave 158 ps of spread and 442 ps of mean insertion
  on the run 15 placement and is not in the flow.
- The top's clocked partition view gives a mean insertion of 225 ps inside the partition, while
  the partition's own timing gives about 455 ps at the slow corner (run 16). The top's tree is
  balanced against the view's figure, so the skew across the levels is larger than the top's
  reports show until the two agree.
- The top's global route overflows by 57,537 (top run 16), in the east strip around the link
  stage and in the strips and channels, and its detailed routing has not been run to the end.
  Its setup miss of -719 ps is at the scan outputs in mode func, whose chains cross the die.
- The routing stage holds to M5 and M6 only the clock nets that reach no register, clock gate or
  SRAM, so 157 nets that drive further buffers as well as a few registers are routed with the
  signals, and the clock layer report fails on them (run 16).
- Flat timing across the hierarchy needs the top's routed netlist and SPEF, so `make checks`
  fails on it.
- Two mutants survive and are taken as invisible at the ports: the store handshake with
  `st_valid` stuck at 1 (the top never raises `st_ready` to a partition that offers nothing)
  and a one-cycle shift of the reset hold while `ctl_clk` is stopped and the control domain is
  in reset either way. Neither has a test.
- The four-state simulation runs on the synthesized netlists, since Icarus cannot read the
  RTL's variable indices into multi-dimensional packed arrays.
- The scan shift simulation has no delays, so it does not show shift hold, which the partition
  misses on about 12,000 scan inputs (run 16).
- RTL freeze is not declared: the bank select chains of run 16 were an RTL change that a global
  route called for, and the partition's routing is not yet clean.
