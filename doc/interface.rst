Balustrade-VRF interface
========================

Balustrade-VRF holds the vector registers of one compute unit and delivers their operands to the
four SIMD ALUs. You see it through the ports of ``vrf_top``. This document gives every port, the
cycle at which each transfer takes effect, the rules that the issuer must keep, and the outcome
wherever two requests meet on one register or resource. Ports of the partition ``vrf_simd`` are
given at the end for integration of the hardened block.

Every signal is active high unless its name ends in ``_n``. Every port except the AXI4-Lite
port is synchronous to the rising edge of ``clk``. The AXI4-Lite port is synchronous to the
rising edge of ``ctl_clk``, which is ``clk`` divided by two inside the block.

Timing terms
------------

A SIMD runs in windows of four ``clk`` cycles. An operation is driven on the issue port in cycle
C-1 and captured at the next rising edge, E0. Cycle Cn follows edge En. Quarter q of a register
holds lanes 16q to 16q+15. Lane l of a quarter occupies bits 32l+31 to 32l of a 512-bit bus.

Register model
--------------

Each SIMD s has 128 vector registers (v0 to v127) of 64 lanes of 32 bits, and 256 scalar
registers (s0 to s255) of 32 bits. All register contents are undefined after power-up and are
not changed by a reset.

As long as you keep the issue rules below, every operation behaves as if the operations of its
SIMD were executed one at a time in issue order: an operation reads each source after the writes
of every earlier operation, and its own write follows its reads. Forwarding and bypasses are
invisible at the ports.

Issue port
----------

One set of these ports exists for each SIMD, with ``{s}`` from 0 to 3.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - port
     - dir
     - bits
     - meaning
   * - ``iss{s}_valid``
     - in
     - 1
     - An operation is driven in this cycle.
   * - ``iss{s}_store``
     - in
     - 1
     - The operation is a store. Otherwise it is an ALU operation.
   * - ``iss{s}_nsrc``
     - in
     - 2
     - Number of sources, 0 to 3. Operand k is used when k < ``nsrc``.
   * - ``iss{s}_src0`` to ``iss{s}_src2``
     - in
     - 7 each
     - Vector register of each operand. For a store, ``src0`` is the data register.
   * - ``iss{s}_scalar``
     - in
     - 3
     - Bit k set: operand k is the scalar register ``sgpr``, given to all 64 lanes.
   * - ``iss{s}_sgpr``
     - in
     - 8
     - Scalar register read by the operation when any used operand takes the scalar.
   * - ``iss{s}_wr``
     - in
     - 1
     - The ALU operation writes its result to ``dst``.
   * - ``iss{s}_dst``
     - in
     - 7
     - Destination vector register.
   * - ``iss{s}_mask``
     - in
     - 64
     - Lane mask. Bit l enables lane l of the write, or of the store.
   * - ``iss{s}_tag``
     - in
     - 8
     - Store tag, given back on the store link.
   * - ``iss{s}_link``
     - in
     - 1
     - Store target: 0 memory, 1 LDS.
   * - ``iss{s}_active``
     - out
     - 1
     - The SIMD accepts operations. Low while its logic is in reset or leaving it.
   * - ``iss{s}_window``
     - out
     - 1
     - High in the one cycle of each window in which an operation may be driven.
   * - ``iss{s}_slot_wait``
     - out
     - 1
     - A load return or a store is waiting for free register file slots.
   * - ``iss{s}_dbg_wait``
     - out
     - 1
     - A debug access to this SIMD's vector registers is waiting for empty windows.
   * - ``iss{s}_ret_done``
     - out
     - 1
     - One pulse for each load return quarter that has been written.
   * - ``iss{s}_st_done``
     - out
     - 1
     - One pulse for each store, in cycle C(X+1), where X is the edge at which quarter 3 of the
       store leaves the SIMD. That quarter may still wait in the link's output buffer, so the
       pulse can come before the link transfers it.

An ALU operation gives operand k as follows:

- ``scalar[k]`` set and k < ``nsrc``: the scalar register ``sgpr`` in every lane;
- ``scalar[k]`` clear and k < ``nsrc``: vector register ``src{k}``;
- k ≥ ``nsrc``: zero.

An operation writes when ``wr`` is set and ``store`` is clear. The write is *partial* when
``mask`` is not all ones. Lanes whose mask bit is clear keep their old value.

A store records its data register ``src0``, ``mask``, ``tag`` and ``link``. The four quarters of
the data register, as it is when the store is issued, are later sent on the store link in
quarter order, each with the 16 mask bits of that quarter. ``nsrc``, ``scalar``, ``wr`` and
``dst`` are ignored for a store.

Issue rules
~~~~~~~~~~~

The issue port is valid only. You must keep these rules:

1. Issue only while ``iss{s}_active`` is high, and only in a cycle where ``iss{s}_window`` is
   high. At most one operation is issued per window.
2. An ALU operation with a partial write and three vector sources (``nsrc`` = 3 and
   ``scalar`` = 0) takes two windows: leave the next window empty. When the block is built with
   one staging row (``STAGING_ROWS`` = 1), every operation with a partial write takes two
   windows.
3. At most four stores may be outstanding. A store is outstanding from its issue until its
   ``iss{s}_st_done`` pulse. A store driven in the cycle of that pulse no longer counts the store
   that the pulse ends.
4. Do not write the data register of an outstanding store.
5. Between a load request and the ``iss{s}_ret_done`` pulse of its last quarter, do not issue an
   operation that reads or writes the load's destination register. An operation driven in or
   before the cycle in which a return quarter is transferred is carried out before the quarter
   is written.
6. While ``iss{s}_slot_wait`` is high, leave at least one window of every four without an
   operation.
7. While ``iss{s}_dbg_wait`` is high, leave three consecutive windows without an operation
   within the next 16 windows.

In rules 6 and 7, the second window of a two-window operation counts as a window without an
operation.

An operation that breaks rule 1 by its cadence or rule 2 or 3 is dropped and counted in the
SIMD's ``DROPS`` register. An operation driven while ``iss{s}_active`` is low is ignored and not
counted. The outcome of breaking rules 4 to 7 is undefined for the registers involved (rules 4
and 5) or delays the waiting request (rules 6 and 7).

``iss{s}_window`` is high in cycle C-1 of every window. It is low while ``iss{s}_active`` is low,
and it is high in the first cycle in which ``iss{s}_active`` is high, so the window phase is the
same after every reset. An operation driven in a cycle without the strobe is dropped and counted,
whatever gap it leaves after the previous operation.
It does not depend on the operations issued, so windows after a two-window operation still have
their strobe.

Operand port
------------

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - port
     - dir
     - bits
     - meaning
   * - ``opd{s}_valid``
     - out
     - 1
     - An operand quarter is on the bus.
   * - ``opd{s}_quarter``
     - out
     - 2
     - Quarter on the bus.
   * - ``opd{s}_src0`` to ``opd{s}_src2``
     - out
     - 512 each
     - Operands 0 to 2 of the quarter.

An ALU operation captured at E0 delivers quarter q in cycle C6+q, so the first quarter appears
seven cycles after the issue cycle C-1. A store delivers nothing. In every cycle without a
quarter, ``opd{s}_valid`` is low and the three operand buses are zero.

Result port
-----------

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - port
     - dir
     - bits
     - meaning
   * - ``res{s}_valid``
     - in
     - 1
     - A result quarter is on the bus.
   * - ``res{s}_data``
     - in
     - 512
     - Result lanes of the quarter.

The ALU returns quarter q of each operation three cycles after that quarter's operands, in cycle
C9+q. The block takes ``res{s}_data`` in that cycle for every operation that writes, whatever
``res{s}_valid`` says. Every ALU operation, writing or not, expects ``res{s}_valid`` high in its
four result cycles and low otherwise. A cycle in which it differs adds one to the SIMD's result
error count (``DROPS`` bits 31 to 16).

Scalar unit port
----------------

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - port
     - dir
     - bits
     - meaning
   * - ``sclr_valid``
     - in
     - 1
     - A scalar register access is requested.
   * - ``sclr_ready``
     - out
     - 1
     - The request is taken at the end of a cycle in which both are high.
   * - ``sclr_simd``
     - in
     - 2
     - SIMD whose scalar registers are accessed.
   * - ``sclr_index``
     - in
     - 8
     - Scalar register.
   * - ``sclr_write``
     - in
     - 1
     - Write ``sclr_wdata``. Otherwise read.
   * - ``sclr_wdata``
     - in
     - 32
     - Write data.
   * - ``sclr_rvalid``
     - out
     - 1
     - Read data of the oldest read not yet answered.
   * - ``sclr_rdata``
     - out
     - 32
     - Read data.

Requests are carried out in order, one per cycle at most. Each SIMD's scalar registers sit in one
single-port memory, which an operation of that SIMD reads at edge E1 when one of its used operands
takes the scalar. That read wins, and a request to the same SIMD waits one cycle. A read taken at
edge T is answered in cycle C(T+2), or in C(T+3) when an operation of the same SIMD reads the
scalar memory at edge T+1. Writes are not answered.

Two accesses to one scalar register take effect in the order in which they reach the memory,
which is one to three cycles after the scalar unit request is taken. A scalar unit write taken
at edge T is seen by every operation captured at E0 ≥ T+3 and by none captured at E0 ≤ T. For an
operation captured at T+1 or T+2 the order is free.

Memory and LDS links
--------------------

The memory and LDS links are alike, with prefixes ``mem_`` and ``lds_``. Each has a return
channel into the block and a store channel out of it, both valid/ready. A transfer takes place at
the end of a cycle in which valid and ready are both high. Once valid is high, the sender keeps
it and every field unchanged until the transfer.

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 60

   * - port
     - dir
     - bits
     - meaning
   * - ``mem_ret_valid``, ``lds_ret_valid``
     - in
     - 1
     - A load return quarter is offered.
   * - ``mem_ret_ready``, ``lds_ret_ready``
     - out
     - 1
     - The block takes the quarter.
   * - ``mem_ret_simd``, ``lds_ret_simd``
     - in
     - 2
     - Target SIMD.
   * - ``mem_ret_reg``, ``lds_ret_reg``
     - in
     - 7
     - Target vector register.
   * - ``mem_ret_quarter``, ``lds_ret_quarter``
     - in
     - 2
     - Target quarter.
   * - ``mem_ret_mask``, ``lds_ret_mask``
     - in
     - 16
     - Lanes of the quarter to write.
   * - ``mem_ret_data``, ``lds_ret_data``
     - in
     - 512
     - Lane data.
   * - ``mem_st_valid``, ``lds_st_valid``
     - out
     - 1
     - A store quarter is offered.
   * - ``mem_st_ready``, ``lds_st_ready``
     - in
     - 1
     - The receiver takes the quarter.
   * - ``mem_st_simd``, ``lds_st_simd``
     - out
     - 2
     - SIMD that issued the store.
   * - ``mem_st_tag``, ``lds_st_tag``
     - out
     - 8
     - Tag of the store.
   * - ``mem_st_quarter``, ``lds_st_quarter``
     - out
     - 2
     - Quarter of the data register.
   * - ``mem_st_mask``, ``lds_st_mask``
     - out
     - 16
     - Lane mask of the quarter.
   * - ``mem_st_data``, ``lds_st_data``
     - out
     - 512
     - Lane data.

A load return quarter writes the lanes under its mask and leaves the others unchanged, and its SIMD
then pulses ``iss{s}_ret_done``. The pulse comes within 80 windows (320 cycles) of the quarter's
transfer, whatever quarters are ahead of it, as long as rule 6 is kept on every SIMD, and within
52 windows (208 cycles) where no vector debug write hits the register of a waiting quarter. Return
quarters to one SIMD are written in the order in which they were taken from one link. Quarters from
the two links to one SIMD may be written in either order; where both write one lane of one
register, the outcome is free.

The store channel of each link carries the stores whose ``link`` selects it. Each store sends its
four quarters in quarter order, and the stores of one SIMD leave the SIMD in issue order. A store
on one link can be transferred while up to two quarters of an earlier store of that SIMD still wait
in the other link's two-entry output buffer. Stores of different SIMDs on one link may interleave
quarter by quarter. Once ``*_st_valid`` is high, the block holds it and every field until the
transfer, however long ``*_st_ready`` stays low. A SIMD sends one store quarter into a link's
output buffer every five cycles at most, so a store takes at least 20 cycles to leave the SIMD.
After a stall, the buffer can send two quarters of one SIMD in consecutive cycles. Once the link
takes a quarter, the next quarter of the store is offered on the link within 16 windows, as long as
the link takes every quarter offered and the issuer keeps rule 6. A store waiting for read slots
raises ``iss{s}_slot_wait`` like a load return.

Returns and stores for SIMD 0 and 1 share one path through the block, and those for SIMD 2 and
3 another. A long stall on one store link therefore holds back the stores of the SIMDs that wait
for it, and never the other link's stores beyond the quarter in flight.

AXI4-Lite port
--------------

The port is an AXI4-Lite slave with 18 address bits and 32 data bits, clocked by ``ctl_clk``.
Its signals are ``axi_awvalid``, ``axi_awready``, ``axi_awaddr[17:0]``, ``axi_awprot[2:0]``,
``axi_wvalid``, ``axi_wready``, ``axi_wdata[31:0]``, ``axi_wstrb[3:0]``, ``axi_bvalid``,
``axi_bready``, ``axi_bresp[1:0]``, ``axi_arvalid``, ``axi_arready``, ``axi_araddr[17:0]``,
``axi_arprot[2:0]``, ``axi_rvalid``, ``axi_rready``, ``axi_rdata[31:0]`` and ``axi_rresp[1:0]``,
with the usual AXI4-Lite meaning. ``axi_awprot`` and ``axi_arprot`` are ignored.

The slave carries out one access at a time. From the ``ctl_clk`` edge after the previous response
is taken, the slave starts a read at an edge where ``axi_arvalid`` is high, and otherwise a write
once ``axi_awvalid`` and ``axi_wvalid`` are both high. Each access completes with OKAY (0), SLVERR
(2) or DECERR (3). A read that does not complete with OKAY returns zero data.

``ctl_clk`` is not a port. The output ``ctl_phase`` is high in every ``clk`` cycle that ends on
a rising edge of ``ctl_clk``, so a master clocked by ``clk`` can drive and sample the AXI4-Lite
signals at those edges only.

Address map
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - address
     - access
     - contents
   * - 0x00000
     - read
     - ``ID``: 0x5652_4601.
   * - 0x00004
     - read
     - ``STATUS``: bit 0 the core clock domain is out of reset; bits 7 to 4 ``iss{s}_active`` of
       SIMD 3 to 0; other bits zero.
   * - 0x00010 + 4s
     - read
     - ``DROPS`` of SIMD s: bits 15 to 0 count dropped operations, bits 31 to 16 count result
       errors. Both saturate at 0xFFFF. A core reset clears them and a control reset alone
       does not, nor does it stop the counting.
   * - 0x01000 + 0x400s + 4i
     - read, write
     - Scalar register s\ *i* of SIMD s.
   * - 0x20000 + 0x8000s + 0x100r + 4l
     - read, write
     - Lane l of vector register v\ *r* of SIMD s.

A write to ``ID``, ``STATUS`` or ``DROPS`` completes with SLVERR and changes nothing. An address
that is not in the table, an unaligned one included, completes with DECERR. A write to a scalar or vector register with
``axi_wstrb`` other than 0xF completes with SLVERR and changes nothing.

Debug accesses
~~~~~~~~~~~~~~

Accesses to scalar and vector registers are debug accesses. A scalar register debug access uses
a cycle in which neither an operation nor the scalar unit uses that SIMD's scalar memory. A
vector register debug access needs a window W of its SIMD such that W and the two windows before
it are without an operation. The second window of a two-window operation counts as a window
without an operation. The SIMD raises ``iss{s}_dbg_wait`` while such an access waits, and the
issuer must leave the windows (rule 7). The access reads, and for a write changes, one lane in W.
It is ordered after every operation issued before W and before every operation issued after W.

A debug access starts at the ``ctl_clk`` edge of its address handshake. It completes with
SLVERR and has no effect when:

- it has waited 128 windows (512 ``clk`` cycles) for its slots;
- ``STATUS`` at that edge shows the core domain or the target SIMD in reset;
- the core clock domain is reset while the access waits.

A debug access therefore never hangs the port, and no access is dropped without a response.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - port
     - dir
     - bits
     - meaning
   * - ``clk``
     - in
     - 1
     - Core clock, 800 MHz (1.25 ns) in operation, 100 MHz in scan shift.
   * - ``rst_n``
     - in
     - 1
     - Core domain reset, synchronous to ``clk``, active low.
   * - ``ctl_rst_n``
     - in
     - 1
     - Control domain reset, synchronous to ``clk``, active low.
   * - ``ctl_phase``
     - out
     - 1
     - High in the ``clk`` cycle that ends on a rising edge of ``ctl_clk``.
   * - ``test_mode``
     - in
     - 1
     - Scan test. ``ctl_clk`` then equals ``clk``.
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable.
   * - ``scan_in``
     - in
     - 172
     - Scan chain inputs.
   * - ``scan_out``
     - out
     - 172
     - Scan chain outputs.

The core clock domain holds everything but the AXI4-Lite slave and its control registers, which
form the control clock domain. ``ctl_clk`` is generated from ``clk`` and every path between the
two domains is timed, so neither needs a synchronizer.

Hold ``rst_n`` low for at least 4 ``clk`` cycles and ``ctl_rst_n`` low for at least 8. A reset of
one domain leaves the other running:

- **Core reset alone.** Operations, returns, stores and scalar unit requests in flight are lost.
  The lanes that an operation or a load return quarter lost in the reset writes, and the lane of
  a vector debug write cut off by it, are undefined, and every other lane keeps its value.
  The AXI4-Lite slave keeps working, and every debug access completes with SLVERR. ``ctl_clk``
  and ``ctl_phase`` keep their phase.
- **Control reset alone.** The AXI4-Lite slave drops its access in flight and keeps every ready
  and valid output low. A vector register debug access cut off by the reset still waits
  for its window in the core domain and is carried out completely, or, after 128 windows,
  not at all. A new debug access starts only once it has ended, so it never takes the cut
  access's response. The core domain keeps working, and ``ctl_clk`` and ``ctl_phase`` keep
  their phase.
- **Both resets.** Where both resets are sampled low at four edges in a row, S to S+3, the
  last rising edge of ``ctl_clk`` is at edge S+2 or S+3, and the control domain takes its reset
  there. ``ctl_clk`` then stays low. ``ctl_phase`` is high from cycle C(S+3) on where that last
  edge is S+2, and from C(S+4) on where it is S+3. ``axi_arready``, ``axi_awready``,
  ``axi_wready``, ``axi_rvalid`` and ``axi_bvalid`` are low from C(S+4) on, in the first reset
  after power-up too.
  Where either reset is then first sampled high at edge R, ``ctl_phase`` stays high up to cycle
  C(R), ``ctl_clk`` rises again at edge R+1, and the control domain stays in reset, with these
  outputs low, for two ``ctl_clk`` cycles more. Where both resets are low together for a shorter
  time, ``ctl_clk`` keeps its phase and each domain takes its own reset.

The core reset passes two register stages in the top and two more in each partition. Where
``rst_n`` is first sampled low at edge X, ``sclr_ready``, ``mem_ret_ready`` and ``lds_ret_ready``
are low and ``mem_st_valid`` and ``lds_st_valid`` fall from cycle C(X+2) on, so a store cut off
by the reset ends after the quarters already sent. ``iss{s}_active`` falls in cycle C(X+5).
Operations driven after edge X are lost.

Registers hold undefined values at power-up, and the reset reaches them only through its
register stages. In the first reset after power-up, every output is therefore undefined until
the cycle that this section gives for it, and the store valids and ``sclr_rvalid`` can be high
in C(X) and C(X+1) with no transfer behind them. Receivers must ignore them until C(X+2). The
clock divider can also power up stopped, and ``ctl_clk`` then has no rising edge before edge
R+1, where the control domain takes its first reset. The AXI4-Lite ready and valid outputs are
low from C(S+4) all the same.

Where ``rst_n`` is first sampled high at edge R, ``sclr_ready``, ``mem_ret_ready`` and
``lds_ret_ready`` are high from cycle C(R+2), and ``iss{s}_active`` rises in cycle C(R+5). No port
accepts a transfer while the logic behind it is in reset.

Collisions
----------

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - requests
     - outcome
   * - operation and later operation on one register
     - Issue order, by forwarding and bypass.
   * - load return and an operation on its register
     - Excluded by issue rule 5. An operation driven in the cycle of the return's
       ``iss{s}_ret_done`` pulse or later sees it.
   * - memory and LDS returns to one SIMD and bank
     - Written one at a time. Order free between the links, in order within a link.
   * - debug access and an operation on one vector register
     - The access is ordered after the operations issued before its window W and before every
       operation issued after W.
   * - debug access and load return on one vector register
     - Order free.
   * - scalar unit and a SIMD read on one scalar memory
     - The SIMD read wins the cycle. Order as stated for the scalar unit port.
   * - scalar unit and debug access on one scalar memory
     - The scalar unit wins the cycle. Order of the two accesses is that of their memory cycles.
   * - store read and a later write of its data register
     - Excluded by issue rule 4. The store sends the data held when it was issued.
   * - four SIMDs storing to one link
     - Round robin over the SIMDs with a quarter waiting, one quarter per transfer.
   * - two SIMDs of one row returning at once
     - Each link offers one quarter at a time. A quarter for a SIMD whose holding register is
       full waits, and holds back the later quarters of that link.

Partition ports
---------------

``vrf_simd`` has the ports below. The top connects SIMD s to instance ``u_simd{s}`` and ties
``simd_id`` to s. The relay ports carry the partner partition's buses straight through, with
buffers and no logic.

.. list-table::
   :header-rows: 1
   :widths: 28 8 8 56

   * - port
     - dir
     - bits
     - meaning
   * - ``clk``, ``rst_n``
     - in
     - 1 each
     - Core clock and the core reset from the top's reset stages.
   * - ``test_mode``, ``scan_en``
     - in
     - 1 each
     - Scan controls.
   * - ``scan_in``, ``scan_out``
     - in, out
     - 40 each
     - Scan chains of the partition.
   * - ``simd_id``
     - in
     - 2
     - Number of this SIMD.
   * - ``iss_valid`` … ``iss_link``
     - in
     - as top
     - The issue fields of the top port, without ``sgpr``, from the top's issue register: present
       in C0 and captured at E1.
   * - ``iss_sdata``
     - in
     - 32
     - Scalar value of the operation, present in C2 and captured at E3.
   * - ``iss_active`` … ``iss_st_done``
     - out
     - as top
     - The issue reports of the top port, each one cycle ahead of the top port.
   * - ``iss_drop``, ``iss_res_err``
     - out
     - 1 each
     - One pulse for each dropped operation and each result error.
   * - ``dbg_req``, ``dbg_write``, ``dbg_reg``, ``dbg_lane``, ``dbg_wdata``
     - in
     - 1, 1, 7, 6, 32
     - Vector register debug request, held high until ``dbg_ack``, and low for at least one
       cycle before the next request.
   * - ``dbg_ack``, ``dbg_err``, ``dbg_rdata``
     - out
     - 1, 1, 32
     - One pulse when the request is done; ``dbg_err`` marks a time-out.
   * - ``opd_*``, ``res_*``
     - out, in
     - as top
     - The operand and result ports of the top, without the SIMD number.
   * - ``ret_valid``, ``ret_simd``, ``ret_reg``, ``ret_quarter``, ``ret_mask``, ``ret_data``
     - in
     - as top
     - The row return bus. The partition takes a quarter whose ``ret_simd`` equals ``simd_id``.
   * - ``ret_ready``
     - out
     - 1
     - The partition's holding register is free.
   * - ``st_valid``, ``st_tag``, ``st_quarter``, ``st_link``, ``st_mask``, ``st_data``
     - out
     - 1, 8, 2, 1, 16, 512
     - The partition's store port.
   * - ``st_ready``
     - in
     - 1
     - The top takes the store quarter.
   * - ``rly_iss_in``, ``rly_iss_out``
     - in, out
     - 188
     - Issue and debug request group of the partner, west to east.
   * - ``rly_rep_in``, ``rly_rep_out``
     - in, out
     - 42
     - Issue report and debug response group of the partner, east to west.
   * - ``rly_ret_out``
     - out
     - 540
     - The row return bus, passed on to the west partner.
   * - ``rly_ret_ready_in``, ``rly_ret_ready_out``
     - in, out
     - 1
     - The west partner's ``ret_ready``, passed east.
   * - ``rly_st_in``, ``rly_st_out``
     - in, out
     - 540
     - The west partner's store port, passed east.
   * - ``rly_st_ready_in``, ``rly_st_ready_out``
     - in, out
     - 1
     - The west partner's ``st_ready``, passed west.

The relay groups pack their fields in this order, most significant first:

- ``rly_iss``: ``iss_valid``, ``iss_store``, ``iss_nsrc``, ``iss_src0``, ``iss_src1``,
  ``iss_src2``, ``iss_scalar``, ``iss_wr``, ``iss_dst``, ``iss_mask``, ``iss_tag``, ``iss_link``,
  ``iss_sdata``, ``dbg_req``, ``dbg_write``, ``dbg_reg``, ``dbg_lane``, ``dbg_wdata``;
- ``rly_rep``: ``iss_active``, ``iss_window``, ``iss_slot_wait``, ``iss_dbg_wait``,
  ``iss_ret_done``, ``iss_st_done``, ``iss_drop``, ``iss_res_err``, ``dbg_ack``, ``dbg_err``,
  ``dbg_rdata``;
- ``rly_ret``: ``ret_valid``, ``ret_simd``, ``ret_reg``, ``ret_quarter``, ``ret_mask``,
  ``ret_data``;
- ``rly_st``: ``st_valid``, ``st_tag``, ``st_quarter``, ``st_link``, ``st_mask``, ``st_data``.

``u_simd0`` relays the issue groups of ``u_simd1``, and ``u_simd1`` relays the return bus and the
store port of ``u_simd0``. ``u_simd2`` and ``u_simd3`` do the same in the south row. Relay inputs
that no partner drives are tied to zero at the top.
