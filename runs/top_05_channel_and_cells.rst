top_05_channel_and_cells: channels under 8 um, platform cells only
==================================================================

The channel was asked at 7.95 um and came out at 7.92 um (vertical) and 7.944 um (horizontal)
after snapping, on a die of 663.498 x 498.96 um. The flow's sessions applied the platform's list
of unused cells, and setup repair was held to the worst endpoints.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - figure
     - value
   * - cells (taps excluded)
     - 61,353
   * - cell area
     - 7,065 um2
   * - utilization (cells and macros over the core)
     - 91.4%
   * - setup, mode func, slow corner
     - WNS -392.3 ps, TNS -188,977 ps
   * - hold, modes func and shift, fast corner
     - +0.2 ps
   * - setup, mode shift, slow corner
     - -791.3 ps

All clocks are ideal. The worst func path runs from the last flop of a top scan chain in the east
strip to ``scan_out[162]`` on the west edge, 650 um away over the partitions, where the repeaters
were legalized into the channels with uneven spacing (-392 ps). Next come the row return bus
handshake (-384 ps, from ``u_simd0`` through the relay of ``u_simd1`` into
``u_link.mem_ret_ready``) and the ``u_link.bus_data`` enables (-305 ps). The shift failure is
``scan_en``: the func constraints hold it by case analysis, so repair left its 65 tile buffers
on one unbuffered net (3.6 ns).

Decision: the repair session frees ``scan_en`` from the case analysis. The chain ends and the
link stage handshake remain open.
