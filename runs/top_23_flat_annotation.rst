top_23: flat timing with every net annotated
============================================

Top run 23 times release 1.0 flat: the routed top of the clean af5da79 checkout with the
release's partition route as finished again at dece304 (its final netlist and SPEF), in both
modes at the slow and the fast corner::

    TOP_NETLIST=... TOP_SPEF_SLOW=... TOP_SPEF_FAST=... SIMD_NETLIST=... SIMD_SPEF_SLOW=... \
    SIMD_SPEF_FAST=... FLAT_THREADS=2 scripts/check/flat_timing.sh

The partition's netlist and SPEF are those of the route finished again, since the release's
own partition SPEF names seven trunk cells like their nets (record "Release 1.0"); the top links
any netlist of the partition's ports. Stitching took 2.5 minutes a corner and each of the four
sta sessions about 7 minutes, on two threads, 35 minutes in all.

Cause
-----

Release 1.0's flat timing left 32,280 of 77,436 drivers unannotated or partial, with 2,552,216
SPEF warnings such as::

    Warning 1: build/flat/parasitics/slow.spef line N, net u_simd0/u_operand.g_stage_bank\[0\].g_row\[1\].u_chain/net119474 not found.

The partition's netlist is flat, and its names keep the synthesized hierarchy inside one
escaped identifier, ``\u_operand.g_stage_bank[0].g_row[0].u_chain/net119474``. Its SPEF
escapes the dots and brackets of such a name but not the ``/``, which is the SPEF's divider.
Standing alone, the partition's SPEF reads, because OpenSTA finds the whole name at the top of
the partition. Put under ``u_simd0/`` by ``scripts/check/stitch_spef.py``, the same ``/`` reads
as a divider, OpenSTA looks for an instance ``u_chain`` inside ``u_simd0`` and drops the net.
Every net and pin inside a chain module was lost, and with them about four in ten of the flat
design's drivers.

Fix
---

``stitch_spef.py`` escapes every unescaped ``/`` in a partition name (``u_chain\/net119474``)
before it puts the name under its instance, in the name map and in the node names.
``flat_timing.tcl`` no longer measures slack and clocks in a session whose parasitics are
missing or incomplete, since such figures are no results and a PASS among them would read as
one.

Results
-------

Every session now reads the stitched SPEF with no warning, and every driver with a load is
annotated (2,632 drivers without loads, such as spare half-adder outputs, have no wire):

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - figure, mode func
     - release 1.0 as recorded (32,280 drivers unannotated)
     - run 23 (all annotated)
   * - setup, slow
     - -367.7 ps
     - -418.6 ps, ``u_simd1/u_sequencer.dbg_rdata[9]`` to ``u_debug.bridge_rdata[9]``
   * - hold, slow
     - -269.2 ps
     - -242.8 ps
   * - hold, fast
     - -165.4 ps
     - -128.5 ps
   * - ``clk`` insertion, slow
     - 840.3 ps (mean 731.7)
     - 933.5 ps (mean 812.1)
   * - ``clk`` skew, slow
     - 152.7 ps
     - 219.9 ps
   * - ``ctl_clk`` insertion, slow
     - 974.9 ps
     - 974.9 ps

In mode shift, hold is -129.1 ps at the slow corner and -109.6 ps at the fast one, setup passes
by 1,894.6 ps. At the fast corner in mode func setup passes by 79.2 ps, ``clk`` reaches 739.5 ps
(mean 610.4) with 225.3 ps of skew, and ``ctl_clk`` 658.9 ps. The check ends with 40 items
passed and 20 failed, all of them slack, ``clk`` insertion and skew at both corners, and
``ctl_clk`` insertion at the slow corner. The setup miss is the debug read path that the RTL
registers per bank since 17321df, which this layout predates; ``ctl_clk`` predates the early
divider of top run 21.

The check was run once more with the partition's slow SPEF given as a path that does not
exist. It stopped at the parasitics with ``parasitics missing read FAIL`` and exit code 1, and
measured nothing after it.
