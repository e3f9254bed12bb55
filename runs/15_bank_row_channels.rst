Run 15: routing channels between the macro rows
===============================================

Run 15 takes the floorplan that run 13 tried to a global route. A 10.8 um routing channel lies
between each two macro rows, so that wires can cross the outer macro columns on M2, M4 and M6
and not on M6 alone. Placement now times setup with ``scan_en`` and ``test_mode`` held, as in
mode ``func``, and frees them only for port buffering and slew repair. The RTL is that of run
14. The global route was run on the placed database, before the clock tree, with no overflow
passes.

What the tools said
-------------------

::

    die 282.528 x 259.200 um, core 278.208 x 254.880 um, utilization 56.0%
    [INFO GPL-0106] Timing-driven: worst slack -1.6e-10
    [INFO GPL-0042] Number of overflowed tiles: 96394 (42.89%)
    Design area 40413 um^2 57% utilization.
    worst slack max -31.61

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1186201        675766           56.97%             4 /  1 / 847
    M3             1675008       1480539           88.39%             0 / 12 / 243969
    M4             1295700        812061           62.67%             6 /  1 / 1171
    M5             1705981       1196148           70.11%             1 /  8 / 74848
    M6             1353560        777692           57.46%             6 /  1 / 3259
    Total          7216450       4942206           68.49%            17 / 23 / 324094

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run 12 (before the tree)
     - run 15 (before the tree)
   * - die (um)
     - 321.408 x 226.8
     - 282.528 x 259.2
   * - horizontal overflow (M2, M4, M6)
     - about 67,000
     - 5,277
   * - vertical overflow (M3, M5)
     - about 112,000
     - 318,817
   * - total overflow
     - 179,063
     - 324,094

Diagnosis
---------

The channels between the rows cleared the horizontal overflow. The vertical overflow more
than doubled, and the overflow map puts it in the two channels between the macro columns over
their whole height, densest at their middle. The die is 40 um narrower, so the channels hold
fewer vertical tracks, and each vertical wire is longer.

Tracing the operand register's inputs in the synthesized netlist shows why so many wires run
upright. Synthesis built each operand bit from one OR3 of three OAI22 gates, each of which takes
the staging outputs of two banks (bank 3 with bank 0, for example). Every bank's staging output
therefore runs on a wire of its own to the gates in the north band: up to three times 768 wires
per channel at the lower banks, against about 2,200 vertical tracks that a channel holds after
the routing reserve. The store data register and the merge of the return holding register take
the banks' read data through flat four-bank muxes of the same kind.

::

    D <- OR3x1
      A <- OAI22x1   u_bank3...g_slot[1].west[105], u_bank0...g_slot[1].west[105]
      B <- OAI22x1   u_bank1...g_slot[1].west[105], res_data[105]
      C <- OAI22x1   u_bank2...g_slot[1].west[105], scalar_operand[9]

Fix
---

The three muxes become chains of AND-OR stages, one stage for each bank from bank 3 to bank 0,
each a module kept through synthesis (``select_chain``), so one bus per lane half passes each
bank row (run 16). The clock tree and routing of run 15 were not run.
