top_09_gated_link_registers: clock-gated link registers, wider east strip
==========================================================================

The eight wide registers of the link stage load through clock gates, the east strip is sized for
2.6 times its synthesized cells, and setup repair holds the scan controls by case analysis again.
The link stage still staged ``rst_n`` with its own inverted registers in this run. The partition
views are those of top_08.

::

    make -f flow/vrf_top.mk PARTITION_DIR=build/vrf_top_partition THREADS=3 place-top

What the tools said
-------------------

::

    floorplan: partition 309.744 x 235.44 um, top cells 2851 um2
    floorplan: west strip 15.9 um, east strip 24.0 um
    place: 21723 slew and 688 load violations before repair
    [INFO RSZ-0038] Inserted 19337 buffers in 5377 nets.
           0* | 0 |  0 |  0 | 0 | 0 | +0.0% | -219.703 | -9269.7 | -3116.8 | 32 | u_debug.bridge_rdata\[27\]$_DFFE_PP_/D
        final | 29 | 96 | 16 | 0 | 3 | -0.0% |  -33.623 | -8783.6 |   -33.6 |  1 | scan_out[162]
    reports: func slow max worst slack -26.9 ps, total -26.9 ps
    reports: func fast min worst slack 0.3 ps, total 0.0 ps
    reports: shift slow max worst slack 3415.0 ps, total 0.0 ps

Two attempts were stopped on the way. Timing-driven global placement spent over ten minutes in
its first net weighting without finishing the first thousand nets: the weighting runs a repair
of every net, and ``scan_en`` still has its 5,400 loads before the tiles are made. The same
floorplan placed by density alone, with setup repair still run with the scan controls free, ended
at -618 ps on ``u_simd3/scan_en`` in the repair session and at -217 ps (25 endpoints) in the
func report: setup repair had spent its passes on ``scan_en``, which the func mode holds low.

Diagnosis
---------

With the enables ending at the clock gates, the link stage's own paths close. The one failing
endpoint is ``scan_out[162]``, 26.9 ps short: a top scan chain ends at a flop of the east strip,
650 um from its port on the west edge, with 100 ps left to the outside. The same cross-die chain
nets carry the worst of the 118 slew violations, repeaters that legalization moved into the
channels 100 to 160 um from their wires (``scan_in[168]`` to the east strip, 527 ps). The rest
are the port buffers of ``u_simd3``'s operand outputs (3 ps over) and the scalar memory select
of the debug bridge in the west strip.

The east strip holds 4,177 um2 of cells, 1.8 times the link stage's synthesized cells, so it runs
at 35% density. Against top_08, the clock gates took 8,000 cells out of synthesis and 13,700 repeaters out of
repair.

Fix
---

- The chains of the link stage get their own ports on the east edge, between the memory and the
  LDS link. Each chain takes the flops of the half of the die where its ports stand: nine chains
  of the east strip and three of the west.
- Slew and load are repaired once more after setup repair and legalization.
- The link stage takes the core reset from the top's reset stages again. The reset port reached
  its east copy 70 ps late in the placement by density alone, and the shared reset stages meet a
  full cycle to the east strip.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - figure
     - value
   * - die
     - 667.332 x 498.96 um, west strip 15.9 um, east strip 24.0 um
   * - synthesized top
     - 19,814 cells, 2,851 um2, 5,441 flops, 8 clock gates
   * - cells (taps excluded)
     - 52,133
   * - cell area
     - 6,235 um2
   * - utilization (cells and macros over the core)
     - 90.6%
   * - setup, mode func, slow corner
     - WNS -26.9 ps, TNS -26.9 ps (top_08: -563.0 ps, -576,578 ps)
   * - setup, mode shift, slow corner
     - +3,415.0 ps
   * - hold, modes func and shift, fast corner
     - +0.3 ps
   * - slew violations (func, slow)
     - 118 pins
   * - unconstrained endpoints (func)
     - 160, the partitions' ``scan_out`` pins

All clocks are ideal. No global routing was run, so overflow and DRC are not measured.
