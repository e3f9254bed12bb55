# Balustrade-VRF

Balustrade-VRF is the vector register file and operand delivery of one GPU compute unit: four
16-lane SIMDs, each with 128 vector registers of 64 lanes, delivering three 512-bit operands per
cycle to its ALU and taking results, load returns and store reads in the free slots of its banks.
It is built on ASAP7 for 800 MHz at the slow corner and a 15-year automotive grade. The partition
`vrf_simd` (16 SRAMs) is hardened once and placed four times in the top `vrf_top` (4 SRAMs).

**Status: not signed off.** The partition is placed on its designed floorplan, 4.5 ps short of
the 5% placement margin with the committed scripts (run 06). The top is floorplanned with the four partitions and its
placement is still being closed. Scan stitching, clock trees, routing, GDS and the sign-off run
of either level have not been run yet.

## Targets and results

![placed partition](runs/vrf_simd_placed.png)

The figures below come from the runs named in the last column (records in `runs/`). Timing is
at placement, with ideal clocks, scan flops, clock gates, OCV, aging and uncertainty.

| target | required | measured | run |
|---|---|---|---|
| sustained issue, cycles per operation per SIMD | at most 4.0 | 4.0 | bench `test=workload` |
| bench runs passing | all | 10 of 10 | `make test` |
| mutants caught (all, control) | 85%, 70% | 93%, 95% (28 of 30, 19 of 20) | mutant run after the bench was tightened |
| line and branch coverage | 90% | 99%, 97% | coverage run of the bench (not yet in CI) |
| partition cells, synthesized | about 29,000 (planned, corrected to 58,000) | 58,183 | partition run 04 |
| partition cells, placed | | 101,087 (50,556 buffers) | partition run 06 |
| partition utilization | 56% | 55.9% | partition run 06 |
| partition setup WNS at SS, placed | no worse than -62 ps at this stage | -66.5 ps (best so far -53.2 ps in run 04) | partition run 06 |
| partition hold at FF, placed | clean | -2.1 ps (hold is repaired after the clock tree) | partition run 06 |
| SLVT share | at most 35% | 5.2% | partition run 06 |
| top placed | on the planned floorplan | open | top runs |
| clock tree, routing, IR drop, DRC, LVS, sign-off | pass | not run yet | |

## Using the repository

| command | what it does |
|---|---|
| `make test` | the test command: sign-off's lock, design and bench checks of the top, with mutants |
| `make place-simd` | synthesis, floorplan and placement of the partition |
| `make place-top` | synthesis, floorplan and placement of the top |
| `make early` | `signoff run --early` on both levels and the floorplan check |
| `make ci` | everything that CI runs |

Tools: the machine's `signoff` command (the project's sign-off), OpenROAD and
OpenROAD-flow-scripts, Yosys with `read_slang`, Verilator, Icarus Verilog and KLayout, with the
ASAP7 platform of OpenROAD-flow-scripts. Build results go to `build/`.

## Documents

- `doc/plan.rst`: the specification, with pipeline, floorplan and clocking.
- `doc/interface.rst`: ports, registers, issue rules, resets and collisions.
- `doc/design_review.rst`: faults found in the plan and how each is covered.
- `runs/`: the table of runs and a record of each run that decided something.

## Open items and known weaknesses

- Two mutants survive and are taken as invisible at the ports: the store handshake with
  `st_valid` stuck at 1 (the top never raises `st_ready` to a partition that offers
  nothing) and a one-cycle shift of the reset hold while `ctl_clk` is stopped and the control
  domain is in reset either way. Neither has a test.
- The four-state simulation in Icarus cannot read the RTL, whose variable indices into
  multi-dimensional packed arrays Icarus rejects; it is to run on the netlists.
- Placement adds about 48,000 buffers to a partition under the 100 ps slew limit, chiefly on the
  staging outputs and the relay feedthroughs, so the placed partition holds about 99,000 cells.
- The top's placement does not yet close. With strips sized for 30% growth the link stage
  spilled out of the east strip and setup missed by 1.3 ns (top run 03); the strips are now
  sized for 75% growth, which has not been placed yet.
- Placed timing of the partition is limited by the relay feedthroughs across its width.
