Balustrade-VRF design plan
==========================

Balustrade-VRF is the vector register file and operand delivery of one GPU compute unit. A
compute unit has four 16-lane SIMDs, and a wave64 instruction runs on one SIMD over four
cycles, one lane quarter per cycle, in the organization described in "AMD's GPU architecture
GCN, a modern reading" (Semiconductor Industry Observer, January 2024), section "Register file".
The block is built on ASAP7 for 800 MHz (1.25 ns) at the slow corner, for a 15-year automotive
grade.

It has two levels. The partition ``vrf_simd`` holds the vector registers of one SIMD and is
hardened once and placed four times. The top ``vrf_top`` holds the four partitions, the scalar
register file, the memory and LDS links, the AXI4-Lite port and the clock and reset logic. The
ports and the behaviour seen at them are specified in the interface document; this plan gives
the structure behind them.

Pipeline
--------

An operation is counted from E0, the clock edge at which the top's issue register captures it.
Cycle Cn follows edge En. Each SIMD works in windows of four cycles, and its issuer may drive one
operation per window.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - edge
     - event
   * - E0
     - The top's issue register captures the operation. Its scalar index goes to the SIMD's
       scalar memory.
   * - E1
     - The partition's slot plan register captures the operation and the forwarding decision.
       The scalar memory captures its read.
   * - E2
     - The top registers the scalar value.
   * - E2, E3, E4
     - Bank 0 read slots 0, 1 and 2: the macros capture the read addresses.
   * - E3, E4, E5
     - Bank 0 read data is registered into the operation's staging row.
   * - E3
     - The partition registers the scalar value.
   * - E5
     - Bank 0 write slot, used by the operation of two windows earlier.
   * - E5 to E8
     - The select registers of quarters 0 to 3 are loaded.
   * - E6 to E9
     - The operand register captures quarters 0 to 3. The ALU sees quarter q in C6+q.
   * - E10 to E13
     - Result quarter q, on ``res`` in C9+q, is merged into bank q's write register at E10+q.
   * - E13 to E16
     - Bank q writes the result in its write slot at E13+q.

Bank q runs q cycles behind bank 0, so every event of bank q above happens q cycles later.
Issue to first-quarter operands is seven cycles (C-1 to C6), which is the longest that the
requirements allow.

Banks and slots
---------------

A partition has four banks, one for each lane quarter. Bank q holds quarter q of all 128
registers as 128 rows of 512 bits, in four ``fakeram7_64x256`` macros:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - macro
     - rows
     - bits (lanes)
   * - ``u_sram_lo_west``
     - 0 to 63
     - 0 to 255 (lanes 0 to 7)
   * - ``u_sram_lo_east``
     - 0 to 63
     - 256 to 511 (lanes 8 to 15)
   * - ``u_sram_hi_west``
     - 64 to 127
     - 0 to 255
   * - ``u_sram_hi_east``
     - 64 to 127
     - 256 to 511

A bank has one port, so each cycle it does one read or one write of one row. Each window gives
a bank four slots in a fixed order: read slots 0, 1 and 2, then the write slot. Read slot k of
window W serves, in this priority:

1. source k of the operation of window W, when k < ``nsrc``;
2. the old row of the operation of window W, when its write is partial, in slot ``nsrc``, or
   in the slot of its first scalar operand when ``nsrc`` is 3;
3. the old row of the operation of window W-1, in slot 0, when that operation takes two windows;
4. a vector debug access, in slot 0, when windows W-2, W-1 and W carry no operation;
5. the old-row read of a waiting load return with a partial lane mask, for its bank;
6. the read of the next store quarter, for its bank.

The write slot of window W serves, in this priority:

1. the result of the operation of window W-2, when it writes;
2. the debug access of window W, when it is a write;
3. a waiting load return, whose old row has been merged where needed.

The macros capture a read address at the slot's edge and give the row in the next cycle, which
is registered at the following edge. A macro pair holds a row, and bit 6 of the register
number selects the pair. Both macros of the pair are enabled for every access.

Staging rows
------------

A staging row holds one operation's read data for one bank: three 512-bit registers, one for
each read slot. Register k captures the data of read slot k. With ``STAGING_ROWS`` = 2, the
operation of window W uses row W mod 2, so an operation under a partial mask can keep its old
row until its result is merged while the next operation reads into the other row. With one row,
every operation uses row 0.

The old row of a partial write is read in slot ``nsrc`` into register ``nsrc``, or, with three
sources of which one takes the scalar, in the first scalar operand's slot. For an operation
that takes two windows (three vector sources and a partial write), it is read in slot 0 of the
second window into register 0 of the operation's own row, after the sources have been delivered.
Where one staging row is built, an operation with a partial write holds its row until E10+q, past
the reads of the next window, so every partial write then takes two windows. A full-mask
operation frees its row when its last quarter is delivered, so full-mask operations of any
number of sources run one a window with either setting.

Hazards
-------

Hazards are counted in windows. The sequencer keeps a history of destinations that shifts at
every window. An empty window, a store and the second window of a two-window operation enter it
with no destination.

**One window back.** The operation of window W reads before the result of window W-1 exists.
Each operand lane whose register is the destination of W-1 and whose lane was under W-1's mask
is taken from ``res`` into the operand register. The other lanes come from staging.

**Two windows back.** The result of W-2 is in bank q's write register from E(W)+2+q until its
write slot at E(W)+5+q, after the reads of window W. Every staging capture whose register equals
the write register's destination takes the write register instead of the macro data. The same
bypass serves the old-row reads.

**Old row under a partial write.** The result of a partial write is merged at E10+q:

- lanes under the mask take ``res``;
- other lanes take the write register itself when W-1 wrote the same register, since that
  result is still in the write register and newer than any staged row;
- otherwise they take the staged old row.

**Three windows back and more.** The result is in the bank, and a plain read sees it.

Operand stage
-------------

The operand register holds three 512-bit operands and loads in every cycle. For each operand and
lane, a one-hot select picks one of:

- staging register k of bank q (one select for each bank);
- ``res``;
- the scalar value, registered for each bank with the operation;
- nothing, which gives zero.

The selects are registered one cycle ahead, one copy for each operand and lane, so each select
flip-flop drives the 32 mux bits of its lane only. In a cycle with no quarter to deliver all
selects are clear and the operands are zero.

The staged data of the four banks is gathered by a chain of AND-OR stages (``select_chain``),
one for each bank, from bank 3 to bank 0. Each stage adds its bank's selected lanes to the bus
from the bank below, and only the last stage's bus meets ``res`` and the scalar value in front
of the operand register. The stages are kept as modules of their own through synthesis. A flat
mux put every bank's staging outputs on wires of their own to the north band, three times the
vertical wiring that the channels can carry (run 15). The store data register and the merge into
the return holding register gather the banks' read data through chains of the same kind.

Result and write register
-------------------------

Each bank has a write register of 512 bits with its destination and a valid flag. At E10+q it
loads the merge above for an operation that writes, and its valid flag is cleared for one that
does not. It writes the row at E13+q, the write slot two windows after the operation.

Load returns, stores and debug in the partition
-----------------------------------------------

**Returns.** A holding register takes one return quarter from the row return bus when
``ret_simd`` equals ``simd_id`` and the register is free. The quarter then waits while an
operation captured before it still has to read or write its register: the holding register's
register number is compared with the destinations of the last four windows and the sources of
the last two. This keeps a quick return behind the operations that the issuer sent before the
load. A quarter with a full lane mask waits
for a free write slot of its bank. One with a partial mask first waits for a free read slot of
its bank, merges the old row under its mask at the capture, and then waits for a free write slot.
``iss_ret_done`` pulses in the cycle after the write slot. ``ret_ready`` is the registered
inverse of the holding register's valid flag.

**Stores.** A store enters a queue of four descriptors (data register, mask, tag, link). A
descriptor may be read from the fourth window after its store on, so that every earlier write to
its data register is in the bank. The store data register holds one quarter. When it is free,
quarter q of the oldest descriptor is read in a free read slot of bank q and registered into it
with its mask, tag and link. It keeps valid and data until ``st_ready``. ``iss_st_done`` pulses
after the handshake of quarter 3, and the descriptor leaves the queue.

**Debug.** A vector debug access waits until a window W follows two windows with no operation
and has none itself. The second window of a two-window operation counts as empty. The access
reads the row of lane l's bank in slot 0 of W into staging register 0 of row 0, replaces lane l
for a write, and writes the row back through the bank's write register in the write slot of W. The
bank registers the lane's old value at the end of that write slot, and the sequencer loads
``dbg_rdata`` and ``dbg_ack`` from that register one cycle later, so every debug output of the
partition comes straight from a register. ``iss_dbg_wait`` is high while a request waits. A
time-out counter counts windows; at 128 it acknowledges with ``dbg_err`` and the access has no
effect.

**Slot requests.** ``iss_slot_wait`` is high while the holding register has been full, or the
store data path has waited for a read slot, for four windows or more.

Issue checks
------------

The sequencer drops an operation, and pulses ``iss_drop``, when it arrives in a cycle other than
the one after ``iss_window``, in the window after a two-window operation, or as a store while
four stores are outstanding. ``iss_res_err`` pulses in every cycle in which ``res_valid`` differs
from the expected result cycle.

Top units
---------

**Issue stage.** One for each SIMD: the issue register, the scalar memory read, the registered
scalar value, and a register on each issue report so that the top's port is driven from a
register.

**Scalar register file.** One ``fakeram7_256x32`` for each SIMD, behind ``sram_256x32``. Its
port serves, in priority, the SIMD's operand read at E1, the scalar unit's request register, and
the debug bridge. The scalar unit port has a single request register and a single response
register; ``sclr_ready`` is high when the request register is empty or will reach its memory at
the next edge.

**Link stage.** Each link has a return register. Two row return buses serve the north row
(SIMD 0 and 1) and the south row (SIMD 2 and 3). Each row bus register takes a quarter from the
memory or the LDS return register of its row in turn, and offers it until the top has seen the
target partition take it. A partition's ``ret_ready`` reaches the top through the relay of its
row partner late in the cycle, so the row bus works on the value registered one cycle earlier.
Because a partition's ready falls only when it takes a quarter, that value tells exactly whether
the quarter offered in the cycle before was taken. Each link's store path has a two-entry output
buffer, so ``*_st_ready`` is registered before it reaches the partitions. The partitions'
``st_valid`` and ``st_link`` are registered too, and the store arbiter of each link chooses among
the SIMDs that were seen to offer a quarter for it, round robin, and changes its choice only
after a transfer. A SIMD's store port therefore moves one quarter every five cycles at most. The
wide registers of the link stage load through clock gates.

**Control.** The AXI4-Lite slave and the status and drop registers run on ``ctl_clk``. A debug
bridge in the core domain passes a vector access to the target partition's ``dbg_*`` ports, runs
a scalar access on the scalar memory, and holds the response until the control side has taken
it. The clock divider, its test bypass, the reset stages and ``ctl_phase`` are here too.

Clocks and resets
-----------------

``ctl_clk`` is ``clk`` divided by two in ``clock_divider``: a toggle register followed by a
bypass mux that passes ``clk`` in scan test. A chain of four registers ahead of it counts the
edges at which both resets are sampled low, and its last one, the stop register, is set at the
fourth such edge in a row. The toggle register is held low only while the stop register is set,
so either domain can be reset alone without stopping ``ctl_clk``. The toggle register reads no
port, only the stop register and itself, so it can be clocked ahead of the port registers.
``ctl_clk`` therefore stops four edges after both resets are first sampled low and restarts one
edge after either is first sampled high. ``ctl_phase`` comes from a register that tracks the
toggle register.

``rst_n`` passes two register stages in the top and two in each partition; ``iss_active`` is
registered from the last stage. ``ctl_rst_n`` passes two stages clocked by ``ctl_clk``, which is
too slow to reach the control registers before the stop. A hold in the core domain therefore
resets the control domain's second stage and its registers. It is set from the first register
of the divider's chain at the next edge without a rising ``ctl_clk`` edge, so the following
rising edge, S+2 or S+3, resets the AXI4-Lite slave and its ready and valid outputs are low
while ``ctl_clk`` is stopped. It is cleared one edge after the edge that restarts ``ctl_clk``,
so the control domain is reset for two ``ctl_clk`` cycles after the divider restarts. The hold
never changes at a rising ``ctl_clk`` edge, which would race that edge in zero-delay simulation.

The divider's registers have no reset, so after power-up it can hold ``ctl_clk`` stopped from
the first edge, before the control domain has seen a rising edge. The AXI4-Lite ready and valid
outputs are therefore driven through an AND gate with a stop mark, the stop register or its copy
one edge later. The mark is set from edge S+3 in every reset, the first one included, and falls
at edge R+1, where the control domain takes its reset. It changes only at an edge that the
master does not sample next, at an edge where the five handshake registers are low on both
sides, or before C(S+4) in the first reset, so its paths to the ports are constrained as
two-cycle paths. ``make check-stop-mark`` asserts that rule, and the outputs through both
resets, on the RTL from random power-up states.

Every reset is synchronous, because the ASAP7 scan flip-flops have no asynchronous reset.

Wrappers
--------

The macros, the clock gates and the clock divider sit behind wrappers: ``sram_64x256``,
``sram_256x32``, ``clock_gate`` (around the ASAP7 integrated clock gate, with ``scan_en`` on its
test input) and ``clock_divider``. The SRAM wrappers have no write mask.

Sizes and margins
-----------------

The main sizes follow from the frozen RTL (the RTL freeze record) and are measured in the runs
named with them. Each margin below is the target less the measured figure, so a negative margin
is a miss.

Cell counts
~~~~~~~~~~~

The requirements estimate 29,000 cells for a partition and 14,000 for the top. The first
synthesis of the partition, with one staging row, gave 57,619 cells, of which 12,562 are
flip-flops, 36 are clock gates and 16 are SRAMs (run 02). The count with two staging rows was
50,902 against 40,799 with one, at an unbuffered mapping, so ``STAGING_ROWS`` is set to 1, the
nearest to the estimate within its range. With the per-lane scalar select registers kept apart
in modules of their own (run 14), the partition synthesizes to 58,324 cells with 12,654
flip-flops, and with the bank select chains (run 16) to 69,112 cells, since each chain stage
maps to one AND-OR gate for each bit. The planned size of the partition is therefore 69,112
synthesized cells, 2.4 times the estimate. The sign-off size figure of runs 16 and 22 reads
69,096 for the same RTL. The debug read registered in each bank (17321df, under the freeze)
takes the lane select out of the sequencer's capture, and the partition then synthesizes to
68,165 cells (run 31), which is the planned size from there on.

The top synthesizes to 19,806 cells (top run 20), 1.4 times the estimate and within the planned
28,000.

Placement adds buffers for the 100 ps slew limit on every long net, chiefly the staging outputs
that reach the operand stage in the north band and the relay feedthroughs. The partition holds
132,708 cells after the clock tree and repair (run 17), 140,298 on the final database of run
22 and 127,113 on that of run 31, about twice its synthesized count.

With one staging row, every operation with a partial write takes two windows (issue rule 2),
and full-mask operations of one to three sources run one a window. The sustained workload of
the testbench, full-mask three-source operations, measures 4.0 cycles per operation on every
SIMD, which meets the limit of 4.0. The requirements accept eight cycles with one staging row
only for three-source operations, so partial writes of zero, one or two sources, which take
8.0 cycles per operation in the testbench's ``partial_rate`` test, miss the limit of 4.0.
Two staging rows would meet it, at about 10,000 more synthesized cells (50,902 against 40,799
at the unbuffered mapping above) and an outline beyond the partition's goal. The miss is listed
in ``signoff/pending``.

Load return bound
~~~~~~~~~~~~~~~~~

A return quarter is counted from the edge T at which its link takes it to its ``iss_ret_done``
pulse at the top port. It passes the link's return register, the row bus register and the
partition's holding register, and only the holding register waits for slots. A quarter taken
into the holding register at edge H is written as follows while the issuer keeps rule 6:

.. list-table::
   :header-rows: 1
   :widths: 76 24

   * - step
     - cycles, at most
   * - from H to the next window start
     - 3
   * - four windows counted, ``iss_slot_wait`` high in the partition
     - 13
   * - the top's report register, then the next strobe
     - 2
   * - three more windows filled, the fourth strobe left empty
     - 12
   * - from that strobe to the write slot of bank q that it frees (13 + q)
     - 16
   * - the write, then the pulse through the top's report register
     - 2
   * - stay in the holding register, H to the pulse
     - 48

A vector debug write to the same bank takes the slot freed by the first of the three empty
windows it needs, and the quarter then takes the one freed by the second, 4 cycles later, so the
stay is at most 52 cycles (13 windows). Where the debug write is to the quarter's own register
and lands between the quarter's old-row read and its write, the quarter reads its old row again,
since the merged row would undo the debug write. It then waits for the next empty window of
rule 6, at most three filled windows and the empty window's write slot (12 + 16 cycles), so the
stay is at most 80 cycles (20 windows). The next debug access needs three empty windows of its
own, so the quarter is written before it and reads its row again at most once. The hold behind operations captured before the quarter
ends 18 cycles after T at the latest, before any of these slots. The holding register is free
after the write and takes the next quarter from the row bus at the edge that begins the pulse
cycle, so every quarter ahead of a quarter in its holding register adds at most one stay.

A link's return register takes a quarter only when it is empty. Ahead of the quarter can be the
quarter on its row bus, one quarter of the other link, since the bus alternates between the
links, and the quarters in the two holding registers of the row. The other link's quarter goes
first only when the bus quarter came from the quarter's own link. The bus loaded it no earlier
than the edge at which the holding register took the quarter before it, so that one was taken at
T-1 at the latest. In the worst case the bus quarter and the other link's quarter are for the
quarter's own SIMD, whose holding register is full, and four stays end with the pulse by cycle
C(T - 1 + 4 x 80) = C(T + 319), within 80 windows (320 cycles) of the transfer, or C(T - 1 +
4 x 52) = C(T + 207), within 52 windows, where no debug write hits a waiting quarter's register. Quarters
for the row partner pass its own holding register and add less, provided its issuer keeps rule
6 too. Without debug writes, the third quarter of a burst on one link waits behind two, and its
pulse comes by C(T - 1 + 3 x 48) = C(T + 143).

Outlines
~~~~~~~~

The partition is sized for 56% utilization after the clock tree, and the top's goal takes the
four partitions at that utilization. Both outline goals were locked at RTL freeze.

.. list-table::
   :header-rows: 1
   :widths: 28 18 30 24

   * - level
     - goal (um2)
     - outline
     - margin
   * - ``vrf_simd``
     - 78,300
     - 301.968 x 259.2 um, 78,270.1 um2 (runs 19 to 26)
     - 29.9 um2
   * - ``vrf_top``
     - 386,000
     - 685.422 x 546.48 um, 374,569 um2 (top runs 19 and 20)
     - 11,431 um2 (3.0%)

The partition's height follows the four macros stacked in a column with their channels and the
north and south bands, and its width follows the synthesized cell area, grown by the scan flops,
the placement repair (55%) and the clock tree (15%), with the taps and macros, at 56%. Its core
of 297.648 x 254.88 um is 55.9% full at the floorplan and 56% after the tree (42,389 um2 of
design area in run 19, 42,451 um2 in run 26), and 56.7% on the routed database of run 22.

The top's goal holds the four partitions at 56% with channels of at most 8 um, which fill
611.904 x 526.344 um (322,072 um2, the 322,100 um2 of the goal), and leaves the rest to the
strips and margins. The outline adds the west strip (15.5 um), the east strip (58.0 um) and the
north and south margins (10 um each), as section "Die size" below derives them.

Clock budget
~~~~~~~~~~~~

The insertion targets are 595 ps for ``clk`` and 700 ps for ``ctl_clk``, counted from the
``clk`` port, with a skew of 100 ps in each domain across the hierarchy. The top's trunk from
the west edge to the partition pins crosses about 330 um and needs about 250 ps, which leaves
the partition about 330 ps from its ``clk`` pin to its flops. Its spread must stay within 60
ps, so that the top's registers, balanced to the partitions' mean, stay within the 100 ps skew.
The control domain's registers see ``clk`` later than the top's port registers by the divider's
clock-to-output, its inverter, the bypass mux and their own tree (263 ps at global route in top
run 18, 237 ps in top run 19). With the port registers at 595 ps, that delay must stay within
105 ps for ``ctl_clk`` to meet 700 ps, or the divider's toggle register must be clocked
earlier. The toggle register reads only registers since the stop register was added, so the
tree stage clocks it early, until the latest control register is 650 ps after the ``clk`` port
at the slow corner (641.4 ps at the tree stage of top run 21).

.. list-table::
   :header-rows: 1
   :widths: 36 14 30 20

   * - share
     - budget
     - measured
     - margin
   * - top trunk to the partition pins
     - about 250 ps
     - 380 ps (top run 16), 283 ps (top run 20)
     - -33 ps
   * - partition, pin to flops, mean
     - about 330 ps
     - 526.3 ps at SS (run 22 sign-off), 389.4 ps routed (run 26, sta)
     - -59.4 ps
   * - ``clk`` insertion, flat
     - 595 ps
     - 1,014.0 ps, mean 821.0 ps (top run 20 with run 22)
     - -419.0 ps
   * - ``clk`` skew, flat
     - 100 ps
     - 444.5 ps (top run 20 with run 22)
     - -344.5 ps
   * - ``ctl_clk`` insertion, flat
     - 700 ps
     - 861.2 ps (top run 20 with run 22)
     - -161.2 ps
   * - ``ctl_clk`` skew, flat
     - 100 ps
     - 9.4 ps (top run 20 with run 22)
     - 90.6 ps

The margins of the two shares use the latest figure of each. The flat figures come from
stitched parasitics that leave 32,352 of 77,264 drivers unannotated or partial, so they are not
final.

Supply drop
~~~~~~~~~~~

The static drop limit of 2% per rail is shared as 0.7% inside the partition and 1.3% at the
top, as the power plan below gives it.

.. list-table::
   :header-rows: 1
   :widths: 20 14 40 26

   * - level
     - share
     - measured
     - margin
   * - ``vrf_simd``
     - 0.7%
     - 0.50% (run 22)
     - 0.20%
   * - ``vrf_top``
     - 1.3%
     - 3.36% VDD, 3.69% VSS (top run 20)
     - -2.06%, -2.39%

Pins
~~~~

The partition's pins, as its pin placement script puts them on the edges:

.. list-table::
   :header-rows: 1
   :widths: 14 46 12 28

   * - edge
     - ports
     - pins
     - layer
   * - north
     - ``opd_*``, ``res_*``
     - 2,052
     - M5
   * - south
     - ``clk``, ``rst_n``, ``simd_id``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - 86
     - M5, 0.48 um apart
   * - west
     - issue and debug inputs, reports, ``rly_iss_in``, ``rly_rep_out``, ``rly_ret_out``,
       ``rly_st_in``, ``rly_ret_ready_in``, ``rly_st_ready_out``
     - 1,542
     - M4
   * - east
     - ``ret_*``, ``st_*``, ``ret_ready``, ``rly_iss_out``, ``rly_rep_in``, ``rly_st_out``,
       ``rly_ret_ready_out``, ``rly_st_ready_in``
     - 1,854
     - M4

That is 5,534 signal pins, and run 13 logs the 2,052 of the north edge. The west and east
edges share 2,084 slots, each a pin pair at one height. Over the 253.2 um that the 3 um corner
keep-outs leave of the 259.2 um height (runs 19 to 26), a slot comes every 0.121 um, one M4
track in 2.5. The top's pins by edge are given in section "Pins" below.

Partition floorplan
-------------------

The partition is a rectangle whose height follows the four macros stacked in a column with a
routing channel of 10.8 um between each two rows, a north band of 21.6 um for the ALU pins, the
operand register and the forwarding mux, and a south band of 10.8 um for the clock, reset and
scan pins. Its width is found from the synthesized cell area, grown by the scan flops, by the
placement repair (55%) and by the clock tree with its balancing and hold buffers (15%), the taps
and the macros, at the 56% utilization of the requirements. Run 02 gave a die of 288.144 x
235.44 um, and runs 04 to 11 one of 309.744 x 235.44 um with a north band of 30 um. Run 12 gave
321.408 x 226.8 um without the channels between the rows, and runs 16 to 18 gave 286.416 x
259.2 um, sized without the tree's growth, which put them at 58% once the tree was built. Run 19
gives 301.968 x 259.2 um and 56% after the tree.
Without those channels every wire from a bank to the east or west edge, and every relay, crossed
the outer macro columns on M6 alone, and the horizontal global-route overflow of run 12 was about
67,000 before the clock tree; run 15 brought it to 5,277.

The width left by the four macro columns is shared out as 7% for each outer strip and 43% for
each channel, which gives channels of 70.9 um in run 19. The first global routes (run 11)
overflowed in the channels and over the outer macro columns while the outer strips stayed light,
so the strips were narrowed from 15% each and the north band from 30 um. In run 18 the channels
were 62.7 um wide, and about 2,200 nets crossed each channel between two bank rows (the results
and return data on their way down to every bank, the operand chains on their way up), against
about 2,350 vertical tracks on M3 and M5 after the router's reserve. The global route kept
19,218 overflow there and over the two middle macro columns, where the nets that found no room
in the channels climbed onto M5.

The sixteen macros stand in four columns by lane half. From west to east they are the
``u_sram_lo_west`` and ``u_sram_hi_west`` macros of all four banks, facing each other across
channel A, and the ``u_sram_lo_east`` and ``u_sram_hi_east`` macros, facing each other across
channel B. The two middle columns stand back to back, with no pins between them, and the clock
trunk runs north over them. Bank 0 is the top row. Each channel holds the staging registers,
write registers and merge of its lane half, so only the relay, half of the return and store
data and the sequencer's controls cross the middle of the partition, on M6 over the macros.
Each macro has a halo of 3 um on the sides of its pins and 1.08 um above and below. The macros
sit on a grid of 0.432 um across and 2.16 um up, which puts their M4 pins on tracks.

The operand and result pins stand on the north edge on M5, lanes 0 to 7 over the west half and
lanes 8 to 15 over the east half. The issue group, the debug port and the relay pins that face
the west partner are on the west edge, and the return and store ports with the relay pins that
face the east partner on the east edge, all on M4. A relay pin of packed index i stands at the
height of the partner pin with the same index, so every relay net crosses the channel between
the partners straight. ``clk`` is at the middle of the south edge with the reset, ``simd_id``,
the scan controls and the scan chains.

The power grid has M1 and M2 rails, M5 straps every 5.4 um and M6 straps every 5.4 um, which are
the partition's supply pins. A macro grid joins each SRAM's M4 supply pins to M5.

.. include:: partition_budgets.rst

.. include:: top_floorplan.rst
   :start-line: 3

Clock plan
----------

The top's clock enters at the west edge and runs to a root at the die centre, where the
channels cross. One branch reaches each partition's ``clk`` pin at the middle of its inner edge,
and further branches reach the strips. Inside the partition the trunk runs north between the
two middle macro columns and spreads on M6, away from the ALU pins on M5. Clock nets above the
last buffer level use M5 and M6 in a partition and M6 and M7 at the top.

The insertion delay targets are 595 ps for ``clk`` and 700 ps for ``ctl_clk`` from the ``clk``
port, with a skew of 100 ps in each domain across the hierarchy. The top's registers and SGPR
macros are balanced against the partitions' insertion, which the top takes from the partition's
timing view. The clock gates of the partition take ``scan_en`` on their test input, so every
branch runs in scan shift.

In the partition the trunk is placed by the tree stage's script. A BUFx24 stands at the ``clk``
pin, one in the row gap between bank rows 3 and 2, and the root in the gap between rows 2 and
1, beside the middle macro columns, since the gaps over those columns are blocked for cells.
The root drives four group buffers in the two channels: the clock gates and the free
registers of each half of the die. The clock tree builder grows a tree from each group buffer
and from each clock gate's output, with leaf clusters of at most 12 sinks within 20 um and
buffers of the SLVT flavour.

Each of the 36 clock gates of the RTL drives 256 registers spread over half the die. The tree
stage clones every gate once for each cluster of about 32 of its registers and places each copy
at its cluster's centre (288 gates in run 26), so that the gates sit at the leaves of the group
trees and each drives a local tree of two levels. The copies share the gate's enable and test
inputs. The enable paths must allow for the gates being clocked ahead of their registers (200
ps of setup skew at the tree stage of run 26).

The SRAM clock pins are taken off the clock net while the tree is built, since the builder
would give the 16 macros a branch of their own, and each is then joined to the nearest leaf
buffer that reaches the ``clk`` pin through buffers only.

The builder leaves the leaf nets' mean arrivals spread over about 120 ps, mostly between
branches, so the tree stage balances it. The few registers that hang on an upper clock net get
a leaf buffer of their own. Then, in three rounds, every branch is delayed at its highest node
by the least delay that all the leaves below it need to reach the 98th percentile of the leaf
arrivals, with chains of LVT buffers. In run 26 this took 493 buffers and put the flops and
SRAMs at 413 to 467 ps from ``clk`` at the slow corner, with a mean of 438 ps (run 22, with one
tree from the pin and the gates uncloned: 1,265 buffers, 491 to 559 ps, mean 526 ps).

The global router gives every clock net the clock layer range, M5 and M6, since it cannot hold
the leaf nets alone to other layers. The leaf nets reach their pins through via stacks.

The 595 ps of insertion are shared out between the levels. The top's trunk from the west edge
to the partition pins crosses about 330 um of die and needs about 250 ps, which leaves the
partition about 330 ps from its ``clk`` pin to its flops, with at most 60 ps of spread so that
the top's registers, balanced to the partitions' mean, stay within the 100 ps skew. The trees
so far miss both shares: the top's trunk reached the partition pins at 380 ps (top run 16), and
the partition's balanced tree puts its flops 438 ps behind their pin on average with 53 ps of
spread at the tree stage, and 389 ps once routed and extracted (run 26).

Power plan
----------

Each SRAM is taken as 2.5 mW and always active. The static IR drop limit of 2% per rail is
shared between the levels, because their drops add: 0.7% inside the partition, from its M6 pins
to every cell, and 1.3% at the top, from the modelled bumps on M9 to the partitions' M6 pins and
the top's own cells.

Scan plan
---------

Scan is full. The plain flip-flops of the netlist are swapped for the ASAP7 scan flip-flops of
the same drive and Vt after the floorplan, and chains are stitched after placement, at most 500
flip-flops each and within one level: 40 chains in a partition (12,562 flip-flops give 315
each) and 12 at the top. ``scan_en`` and ``test_mode`` reach every flip-flop and clock gate as
buffered nets with no register. In mode ``shift`` the clock divider passes ``clk`` to the
control domain, so shift runs at 100 MHz on one clock. The top's ``scan_in`` and ``scan_out``
carry the chains of the four partitions (bits 40s to 40s+39 for ``u_simd{s}``) and the top's own
(bits 160 to 171).

A partition's chains follow its clock tree. Its flip-flops are grouped by the clock gate copy
that the tree stage builds for them, or by place where no gate clocks them, and each chain runs
through whole groups, so that few of its links join two branches of the tree. The top's chains
follow location alone.
