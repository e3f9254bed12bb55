Run 29: the congested band, the placer's buffers and relays on their lines
=========================================================================

Run 29 reads the global route of a clean checkout of af5da79 (the release checkout, whose
partition repeats run 27 exactly: 66,694 violations after the first detailed pass, overflow
1,544), and tries two placement changes on its ``6_scan.odb``. Each trial ran placement, scan
stitching, the tree stage and the global route in a folder of its own, on 8 threads (the
count that ``common.tcl`` pins)::

    SIMD_BUILD=DIR openroad -no_init -exit scripts/flow/place.tcl     (and the three stages after it)

The band of vertical overflow
-----------------------------

Run 27 found 611 of the 828 congested gcells in one band, 65 to 90 um from the south edge.
On the release checkout's global route, 592 of the 907 vertical overflow lie between 70 and 75
um, and 115 more between 75 and 80. Most of those gcells have the channel's usual vertical
capacity (22 or 23 tracks), so nothing narrows the tracks there. The grid is the same over the
whole block (M6 straps every 5.4 um across the full width), and there is no blockage or
obstruction at those heights.

The band is the bottom of the third macro row (bank 2, from 71.28 um). Each SRAM has its 256
``rd_out`` pins on M4 in the lowest 12.3 um of its pin edge, one on every track, with
``wd_in`` from 19.5 um and the address and clock above. Counted by bounding box, the nets that
cross a horizontal line in the west channel are:

========================================= ======== ======== ========
nets crossing, by root driver              y 76 um  y 100 um y 150 um
========================================= ======== ======== ========
synthesized logic                              800      739      988
operand stage, bank rows                       407      529      605
store select chain                             339      268       83
bank staging rows                              337      284      119
return hold registers                          220      218      154
return select chain                            194      236      153
SRAM read data (west columns)                  181       15        2
SRAM write data registers (west)                86        6      132
all                                          2,780    2,461    2,417
========================================= ======== ======== ========

The band is therefore the peak of the channel's vertical demand, where bank 2's read data
leaves its pins and joins the operand and store chains that already carry bank 3's data north.
It is not a loss of capacity. The nets in the band's congested gcells agree: of 4,086, 2,069
are repeater nets, 403 are SRAM read data and the rest are the operand, store and return
chains. No fix for the peak itself ran in this run.

The placer's repair buffers
---------------------------

Timing-driven global placement keeps the buffers of its own ``repair_design`` runs::

    [INFO GPL-0101]    Iter: 216, overflow: 0.633, keep resizer changes at: 1, HPWL: 1814768499
        final |    +14.8% |    5748 |   50611 |         12306 |         0
    [INFO GPL-0110] Timing-driven: new target density: 0.73113143

It then raises its target density from the script's 0.45 to 0.73, and the repair after
placement adds 7,002 buffers in 2,895 nets. A trial with ``-keep_resize_below_overflow 0``
kept none of them, and the repair after placement then inserted 76,467 buffers in 15,584 nets
(``RSZ-0038``). The kept buffers are therefore not an excess. The slew repair that makes up
most of the partition's growth is needed on the placed wires at the slow corner, where the
platform's wire figures (32.3 ohm and 0.173 fF per um, those of M2 and M3) hold every long net
of the channels. The trial was stopped after placement.

Relays on their lines
---------------------

On the tree stage of the release checkout, the 770 relay chains run on average 19.8 um longer
than the straight path between their pins, and the worst (``rly_st_in[181]``) 82 um longer,
since repair put their repeaters where the placer's Steiner trees bent.

The trial places each chain from a relay input to its output on the straight line between its
two pins, port buffers at the ends and the repeaters evenly between, and moves any repeater
that falls on a macro or its halo to the nearest free column. The buffers are held (``FIRM``)
from legalization on. 772 chains with 6,425 buffers were lined up.

=================================== ================ ================ ================
global route                          release (27)     relays lined up  return bus too
=================================== ================ ================ ================
overflow                                      1,544            1,365            1,326
wire length                            3,182,176 um     3,170,676 um     3,168,474 um
mean relay detour (tree stage)              19.8 um           3.4 um           4.3 um
longest relay detour                          82 um            43 um            44 um
``rly_iss_out`` worst, failing         -93.7 ps, 16    -186.5 ps, 12    -245.4 ps, 14
``rly_rep_out`` worst, failing          -7.4 ps, 1      -36.9 ps, 3      -14.2 ps, 3
``rly_st_out`` worst, failing          -40.0 ps, 13     -52.8 ps, 6      -96.6 ps, 4
``rly_ret_out`` worst, failing        -315.0 ps, 74   -240.4 ps, 84    -409.3 ps, 66
=================================== ================ ================ ================

The slacks come from ``report_checks`` on each global route with the func SDC, scan held,
both corners loaded and global-route parasitics. The first trial held the lined-up buffers
``FIRM``. The second also lines up the return bus, whose chains start behind the fanout of the
``ret_`` ports into the return port, from that fanout to the relay output, and leaves the
buffers to the legalizer, since setup repair resized a held buffer onto its neighbour and
legalization failed (``DPL-0033``) in a first attempt.

Lined up, the relays cut the overflow by 12 to 14% and their detours nearly vanish, and fewer
relay outputs miss (104 in the release, 105 and 87 in the trials). Their worst paths got
worse. On the global route of the first trial one ``rly_iss_out`` net between two repeaters
about 30 um apart carries 50.4 fF, about 290 um of wire, so the global router detoured it.
Every repeater that lands on the middle column is moved to the nearest edge of its halo. The
repeaters stand about 38 um apart and the column is 72 um wide with its halos, so nearly every
chain has one or two buffers there, and they form two dense columns beside it. Those columns
are the likely cause of the detours, which was not checked. The change is therefore not taken
into the flow, and a next attempt must spread the moved repeaters over the channel's width.

Not run
-------

No detailed route, extraction or sign-off timing ran on either trial. The peak of the band
was not treated.
