top_18: global route of the top on the partition of run 19
===========================================================

Top run 18 rebuilds the top around the partition of run 19 (301.968 x 259.2 um) and takes it
through placement, clock tree and global route in ``build/top_r18``. It was not routed in detail.
The partition's views are now taken from its extracted parasitics, scan outputs are gated with
``test_mode``, the store multiplexers are regrouped by row, and the link stage is fenced by half
and by path during global placement.

Outline
-------

Both strips stand at their least widths, 58.0 um in the east and 15.5 um in the west, and the
die is 685.422 x 546.48 um, 1.254:1. The outline of about 1.2:1 that the specification asks for
would now need a taller die, since the wider partition alone makes the array 1.12:1. The channels
are 7.968 um (vertical) and 7.944 um (horizontal), under the 8 um limit.

Link stage
----------

In the placement of top run 17 the LDS link's return registers had drifted into the north half,
and every store multiplexer sat at the middle of the strip, since each bit's ``AO22`` (SIMD 1 and
2) and ``AO221`` (SIMD 0 and 3) took one input from each partition row. 2,911 nets crossed the
middle of the strip. ``scripts/top/link_regions.tcl`` swaps the SIMD 1 and SIMD 3 terms between
the two cells of 1,076 bits, which keeps each OR of four products, and fences the north and south
halves of the link stage, each split into a store column beside the partitions and a return
column beside the link ports. 2,224 nets then cross the middle.

.. list-table::
   :header-rows: 1

   * - global route after ten passes
     - top run 16
     - top run 18
   * - overflow
     - 57,537
     - 20,250
   * - east strip
     - about 40,000
     - 14,087
   * - over the partitions
     -
     - 5,371
   * - channels
     -
     - 631
   * - west strip
     -
     - 0

With one fence a half the overflow was 22,391, gathered within 15 um of the partitions. What is
left lies within 13 um of the partitions' east edge between y 200 and 325 um, on the repeater
chains of the crossing multiplexer outputs next to the store pins nearest the middle.

Timing and clocks at global route
---------------------------------

Slow corner, global-route parasitics, one corner a session:

::

    setup  -775.4 ps (total -77,090.7 ps), u_link.bus_mask[27] to u_simd2/ret_mask[11]
    hold   -310.8 ps (total -39,622.5 ps), paths into the control domain
    clk group hold -37.0 ps, res2_data[469] to u_simd2
    285 slew violations, no load violations

Of the worst setup path, 790 ps are spent in ``u_simd3``'s relay and 562 ps are the setup that
the partition's view asks at ``ret_mask``. The top's own part is about 118 ps.

.. list-table::
   :header-rows: 1

   * - clock pins
     - insertion
     - skew
   * - ``clk`` registers (5,202)
     - 765.8 to 834.1 ps, mean 779.2 ps
     - 68.3 ps
   * - divider's toggle register
     - 805.6 ps
     - 26 ps after the mean
   * - ``ctl_clk`` registers (230)
     - 1,038.8 to 1,046.4 ps
     - 7.6 ps
   * - partition ``clk`` pins
     - 317.7 ps, about 761 ps at the partition's registers
     -

The partition's routed tree has 443 ps of mean insertion, where the placement estimate that
earlier views used gave 241 ps. The top's registers are balanced against it, so ``clk`` reaches
every register at about 780 ps, against the 595 ps target. The toggle register is now balanced
with the port registers (it was 226 ps ahead in top run 17), so ``ctl_clk`` follows ``clk`` by
263 ps and the paths between the two domains miss hold by up to 311 ps. Hold repair is kept off
those paths in the tree stage, since with both corners in one session the divided clock gets
the slow latency at the fast corner too. Hold repair stops at its limit of 20% buffers with
14,315 buffers (139 in top run 17), most of them on port inputs at the fast corner.

What is open
------------

- Balancing the control domain with the toggle register needs a change of the divider, for
  example ``ctl_clk`` taken from ``clk`` through a clock gate enabled every other cycle. It is
  not made.
- The insertion target of 595 ps cannot be met while the partition's tree takes 443 ps.
- The scan output gates were checked on the final database of the tree stage only: no
  ``scan_out`` port has a timed path in mode func, and in mode shift all 172 are timed
  (``scan_out[156]`` with 4,189 ps of slack).
- The partition view stage's new timestamp handling has not run end to end.
