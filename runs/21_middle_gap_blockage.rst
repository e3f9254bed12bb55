Run 21: blocked gaps over the middle macro columns, judged at global route
===========================================================================

Run 21 starts from the scan database of run 19 and places, stitches, builds the tree and routes
globally with two changes: hard placement blockages over the gaps between bank rows above the
two middle macro columns, and an M5 global-route adjustment of 0.05 in place of 0.15. It was not
routed in detail. The build folder is ``build/simd_r20t``.

Cause
-----

Run 19's global route left 6,402 overflow after ten passes (M3 1,485, M5 3,316), 4,567 of the
5,481 in the congestion report vertical, and most of it in bank row 2. Over a macro the router
offers only M5, 5 tracks in each 0.57 um cell. About 4,961 cells sat in the gaps above the middle
columns: 3,604 repeaters (998 of them on relay nets), 1,096 logic cells and 261 flops. Nets with
a pin in those gaps carried 85% of the vertical wiring over the middle columns in bank row 2
(17,904 of 21,056 um), and 93% in row 1.

In the channels the crossings peak at bank row 2 (2,562 nets in channel A, 2,479 in channel B,
against about 2,700 tracks). Bank 2 has only 23% of its staging registers in its own row, the
operand chain stages of banks 2 and 3 are split between rows 2 and 3, and the store chain's last
stages are pulled south toward the ``st_data`` pins, so every bank's read data runs down through
row 2 (304 and 180 nets). Cell density in the channels is 25 to 37% in every row, so the cells'
spread is not the cause.

Fix
---

``place.tcl`` blocks the three gaps over the middle columns before global placement and removes
the 162 taps inside them. The legalizer's reach is raised to 60 by 30 um in placement and in the
tree stage, since repeaters over the middle columns lie up to 37 um from a free row.
``global_route.tcl`` sets M5's adjustment to 0.05: M5 carries no cell pins in the core.

.. list-table::
   :header-rows: 1

   * - global route after ten passes
     - run 19
     - M5 at 0.05 only
     - run 21
   * - overflow
     - 6,402
     - 3,801
     - 1,915
   * - M2 / M3 / M4 / M5 / M6
     - 152 / 1,485 / 248 / 3,316 / 1,201
     - 128 / 497 / 185 / 2,039 / 952
     - 37 / 474 / 51 / 638 / 715
   * - bank row 2 vertical: channel A, hi_west, lo_east, channel B
     - 800, 783, 763, 590
     - 277, 509, 529, 140
     - 321, 128, 30, 70
   * - setup and hold at global route (ps)
     - -1,645.4, -164.0
     - -1,335.4, -214.0
     - -1,376.7, -143.1
   * - slew violations
     - 2,631
     - 2,351
     - 2,615

The setup figures at global route hold ``scan_en`` free and are dominated by its tree. The M5
change alone clears the channels but leaves the middle columns. The blockage alone, stopped after
eight passes, moved the overflow from the macros into the channels (pass 8: 4,183 against
7,350). Placement repair added 6,723 buffers (5,170 in run 19), and the tree stage ended at 57%
utilization with setup -26.5 ps and hold -56.5 ps.

What is open
------------

- The rows inside the blocked gaps have no taps. Whether the fillers of the routing stage fill
  them, and whether their wells then reach a tap, has not been checked.
- The remaining 1,915 overflow is the channels' own through-traffic. Keeping each bank's
  staging registers and chain stage in its own row, reversing the store chain or moving the
  ``st_data`` pins, and placing relay repeaters at their pins' height are not tried.
- Each SRAM's 256 read-data pins sit on every M4 track of its bottom 12.3 um, and half of run
  19's channel markers in bank row 2 (1,980 of 4,006) lie in that band.
