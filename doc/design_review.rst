Design review
=============

The plan was reviewed before design work against the requirements alone, by working concrete
cases through it: ordinary operation, limits, errors and mode changes, and the area, pin and
timing budgets. Each fault below was shown by a failing case. The table gives the fix that the
specification now carries and the test or run that covers it. Rows 12 to 14 were found while the
specification was written and got the same treatment. Rows 15 to 19 come from a second review
of the plan, which worked further cases through it after the RTL existed. Each held for the plan
as first written, and each is handled by the specification and design as they now stand.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 28 22

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - Forwarding after a partial write. A writes v5 under lanes 0 to 7 and B, one window later,
       reads v5. B took ``res`` in every lane, so lanes 8 to 15 held undefined ALU output in
       place of the old v5.
     - high
     - The forwarding select is per lane: ``res`` where the earlier operation's mask bit is set,
       staged data elsewhere. The select registers carry the mask.
     - bench run ``test=partial``: partial write then full-mask read of one register, and two
       consecutive partial writes with complementary masks
   * - 2
     - Hazards counted in operations. A writes v5, one window is left empty, and B reads v5. B
       took ``res`` in a cycle that carried nothing, while the value sat in the bank's write
       register. The same after a two-window operation.
     - high
     - Hazard distance is counted in windows. The destination history shifts every window, and
       an empty window enters it with no destination.
     - bench run ``test=hazards``: dependent reads after zero, one and two empty windows, and
       after a two-window operation
   * - 3
     - Debug write beside a pending result. A writes v9 and the issuer stops. A debug write in
       the next window was lost to A's later full-row write, or took the same write slot in the
       window after.
     - medium
     - A vector debug access uses a window that follows two windows with no operation (see row
       12).
     - bench run ``test=debug``: debug write and read of a register whose result is still
       pending
   * - 4
     - Issue latency. Counting from the issue cycle C-1 to operands in C7 gave eight cycles
       against the allowed seven.
     - medium
     - The partition registers its slot plan straight from the top's issue register, and
       operands leave in C6.
     - bench assertion on every operation in every run: first quarter seven cycles after issue
   * - 5
     - Debug access hangs AXI4-Lite. With one operation every window a debug access never found
       a free window and RVALID never rose. A debug access into a core reset was to be dropped,
       which AXI4-Lite cannot do.
     - high
     - The SIMD reports a waiting debug access on ``iss{s}_dbg_wait`` so that the issuer leaves
       windows. A 128-window time-out, or a target domain in reset, completes the access with
       SLVERR.
     - bench run ``test=debug``: debug read under full-rate issue (time-out) and debug access
       during a core reset
   * - 6
     - Clock divider reset. Resetting the divider with ``ctl_rst_n`` stopped ``ctl_clk``, so the
       synchronous control reset never saw an edge. With ``rst_n`` a core reset alone froze
       AXI4-Lite, and with no reset the divider stayed unknown in four-state simulation.
     - high
     - The divider is held only while both resets are asserted. After a reset of both, the
       control domain stays in reset for two ``ctl_clk`` cycles after the divider restarts.
     - bench run ``test=resets`` (each domain alone and both), and the four-state simulation
   * - 7
     - Operations lost after reset. An operation issued in the first cycle after ``rst_n`` rose
       reached a partition still in reset one stage later and vanished, and the issuer waited
       for it forever.
     - medium
     - Issue report ``iss{s}_active``, driven from the last reset stage, which the issuer must
       see high. An operation that breaks an issue rule is dropped and counted.
     - bench run ``test=resets``: issue in the first window after each reset ends
   * - 8
     - Store valid withdrawn. A store quarter that was not taken at once was to be read again
       later, so valid fell before the handshake and a valid-then-ready receiver never took
       it. The arbiter could also change data under valid.
     - medium
     - The store data register holds data and valid until the handshake, and the top's store
       arbiter changes its choice only after a transfer.
     - bench run ``test=links``: ready delayed and toggling, four SIMDs on one link, a long
       stall, and a core reset in mid-store
   * - 9
     - Pipelined scan enable. A register on ``scan_en`` became a scan flip-flop, shifted data
       into the enable and corrupted every chain in scan shift. Sign-off of each level alone
       does not see it.
     - medium
     - ``scan_en`` and ``test_mode`` are buffered nets with no register. Chains are flushed from
       the top ports.
     - scan shift simulation of every chain from the top ports
   * - 10
     - East-west tracks in the partition. With one bank per macro column, about 4,400 wires had
       to cross the middle of the partition, where the macros leave only M6: 110% of the usable
       tracks.
     - high
     - Macro columns are arranged by lane half, with ``opd`` and ``res`` lanes pinned to match,
       so about 1,900 wires cross.
     - global-route overflow and congestion map of the first placed partition
   * - 11
     - Cell estimates. The plan's registers, one buffer per port including the relay, and the
       SRAM input hold buffers come to about 46,000 placed cells per partition and 17,500 at the
       top, against 29,000 and 14,000, and the outline was full before clock tree and repair.
     - medium
     - Estimates restated and outlines enlarged. ``STAGING_ROWS`` is set from the first
       synthesis count.
     - cell count at the first synthesis and utilization of the first placement
   * - 12
     - Debug access in a window with an operation. The window after two empty windows carried a
       two-source operation with a partial write, whose old-row read took the only free read
       slot before the write slot, and the debug read found none.
     - medium
     - The debug access needs a window with no operation after two windows with no operation,
       so the issuer leaves three empty windows on ``iss{s}_dbg_wait``.
     - bench run ``test=debug``
   * - 13
     - Staging rows and three-source operations. The requirements say that with one staging row
       every three-source operation takes eight cycles. In this pipeline a full-mask operation
       frees its row when its last quarter leaves, so only partial writes hold it longer.
     - low
     - The specification states that with one row every partial write takes two windows, and
       full-mask operations of any size one.
     - bench runs ``test=workload`` (interval) and ``test=partial`` (drop of a partial write
       followed at once by another operation)
   * - 14
     - Scalar unit write against an operand read. A scalar unit write taken one cycle before an
       operation's scalar read waited behind an earlier request and reached the memory after the
       read, so "taken first" did not mean "seen".
     - low
     - The specification gives the two-cycle window in which the order is free.
     - bench run ``test=scalar``
   * - 15
     - Load return beside a partial write. An operation writes v1 in lanes 8 to 15 and reads the
       old row early in its window, a return for lanes 0 to 7 is written in the next window,
       and the operation's later write restores the stale lanes 0 to 7. The plan compared
       operations only.
     - high
     - A return quarter waits while any operation captured before it still has to read or
       write its register. Issue rule 5 keeps later operations off a load's destination until
       its last quarter is written.
     - bench run ``test=slots``, part ``behind``: disjoint masks, the return offered 0 to 16
       cycles after the operation, every quarter
   * - 16
     - Partial return under full-rate traffic. With three-source operations in every window,
       a partial return needed a read and a write slot in one window, and the window left
       empty on request had free reads but a busy write slot, so the return never landed.
     - high
     - A partial return reads its old row in any free read slot, merges it in the holding
       register, and is written in a later free write slot. The bound (16 windows under rule
       6) is stated.
     - bench run ``test=slots``, part ``returns``: worst wait 39 cycles
   * - 17
     - Window phase unknown to the issuer. Operations five cycles apart read bank 0 in the
       slot of an earlier write and took the wrong quarter of a forwarded result.
     - medium
     - The strobe ``iss{s}_window`` gives the phase, from the first cycle of
       ``iss{s}_active``. An operation off the strobe is dropped and counted.
     - bench run ``test=windows``, parts ``cadence`` and ``restart``
   * - 18
     - Store starved of read slots. A store waiting on a stalled link never got read slots for
       its last three quarters once other waves issued three-source operations in every
       window.
     - medium
     - A waiting store raises ``iss{s}_slot_wait`` like a return, and rule 6 frees read slots.
       The bound (16 windows a quarter) is stated.
     - bench run ``test=slots``, part ``stores``
   * - 19
     - Debug access left live in the core. A timed-out read answered later and its data came
       back for the next access, and a timed-out write changed a register after SLVERR. The
       same after a control reset in mid-access.
     - high
     - The time-out is decided in the partition, which drops the request in the cycle it
       answers SLVERR. After a control reset the cut access ends in the core domain, and the
       next access starts only once the bridge is idle.
     - bench run ``test=windows``, part ``debug``
