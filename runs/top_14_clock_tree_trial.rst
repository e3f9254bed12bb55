top_14: first clock tree of the top
===================================

The first clock tree of the top was built on a copy of top run 12's placement (the partition of
run 10) with ``scripts/top/cts.tcl``. A hand-placed trunk runs from the ``clk`` port to a root
buffer where the channels cross, with repeaters about every 170 um, and one arm to each column
of partitions and one line to each strip. The tree builder grows the groups of top registers
below it, and each group is delayed until it sits 370 ps after the partition pins, the mean
flop arrival inside the partition of run 11. The partition views had no clock tree, so their
clock arcs were moved by hand by that insertion in the trial copy. Both corners were loaded in
one session, so the figures are estimates.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - slow corner (ps)
   * - partition ``clk`` pins
     - 284.2 to 284.5
   * - top registers, by group
     - 628 to 703
   * - SGPR memory clock pins
     - 676 to 707
   * - ``clk`` insertion at the top's registers
     - 703.4, against 595
   * - ``ctl_clk`` insertion, skew
     - 659.0, 8
   * - setup WNS, TNS after repair
     - -173.7, -15,793
   * - hold WNS after repair
     - -181.2 (10,936 hold buffers)

Diagnosis
---------

The trunk alone brings ``clk`` to the partition pins at 284 ps, and the partition adds about
400 ps, so no top register can sit at the 595 ps insertion that the requirements allow. Both
levels' trees must come down: a trunk of fewer, stronger stages, and a partition tree that is
not split by its clock gates.

Global routing of the top was started three times and stopped, the last time to free memory for
the partition's detailed routing, so the top has no overflow figure. Detailed routing and the
GDS of the top were not run, except for a trial merge of the clock tree database with the
partition cell left empty.
