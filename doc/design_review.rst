Design review
=============

The plan was reviewed before design work against the requirements alone, by working concrete
cases through it: ordinary operation, limits, errors and mode changes, and the area, pin and
timing budgets. Each fault below was shown by a failing case. The table gives the fix that the
specification now carries and the test or run that covers it. Rows 12 to 14 were found while the
specification was written and got the same treatment. Rows 15 to 19 come from a second review
of the plan, which worked further cases through it after the RTL existed. Each held for the plan
as first written, and each is handled by the specification and design as they now stand.

A bench run is named by its test (``test=NAME``, with ``part`` where the test has parts). The
tests belong to the top's bench, which ``make test`` and the sign-off bench check run. The reset
cases are listed apart after the table, since several rows depend on them.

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
     - bench run ``test=hazards``: dependent reads after zero to three empty windows, and after
       a two-window operation
   * - 3
     - Debug write beside a pending result. A writes v9 and the issuer stops. A debug write in
       the next window was lost to A's later full-row write, or took the same write slot in the
       window after.
     - medium
     - A vector debug access uses a window that follows two windows with no operation (see row
       12).
     - bench run ``test=debug``: debug write and read of a register whose result is still
       pending, and, in its ``debug_return`` part, a debug write put on the port from 12 cycles
       before to 24 cycles after a partial return to the same register
   * - 4
     - Issue latency. Counting from the issue cycle C-1 to operands in C7 gave eight cycles
       against the allowed seven.
     - medium
     - The partition registers its slot plan straight from the top's issue register, and
       operands leave in C6.
     - the operand check of every bench run, which expects each operation's first quarter on
       ``opd{s}`` seven cycles after its issue cycle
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
     - The divider is held only while both resets are asserted, through a stop register set
       at the fourth edge with both low. The reset stages' hold takes the first of those
       edges, so one ``ctl_clk`` edge resets the control domain before the stop, and the
       AXI4-Lite ready and valid outputs are low while ``ctl_clk`` is stopped. A divider that
       powers up stopped gives no such edge, so those outputs are also gated by a stop mark
       from the divider's stop register and its delayed copy. After a reset of
       both, the control domain stays in reset for two ``ctl_clk`` cycles after the divider
       restarts, one edge after either reset is first sampled high.
     - bench run ``test=resets`` (each domain alone and both) with its ``axi_reset`` part (a
       read and a held write response through both resets, the outputs low from C(S+3) to
       C(R+4), the read answered after), and the four-state simulation of
       ``make check-four-state`` on the netlists synthesized from 17321df, with the divider's
       stop register (``rst_n`` held 4 cycles, ``ctl_rst_n`` 8, none of 40 control outputs
       unknown); for the power-up, part ``axi_power_up``, the bench's power-up check in every
       run and ``make check-stop-mark`` (4,000 random power-ups)
   * - 7
     - Operations lost after reset. An operation issued in the first cycle after ``rst_n`` rose
       reached a partition still in reset one stage later and vanished, and the issuer waited
       for it forever.
     - medium
     - Issue report ``iss{s}_active``, driven from the last reset stage, which the issuer must
       see high. An operation that breaks an issue rule is dropped and counted.
     - bench runs ``test=resets`` and ``test=windows``, part ``restart``: issue on every SIMD in
       the first window after a core reset and after both resets. A control reset alone does
       not stop issue.
   * - 8
     - Store valid withdrawn. A store quarter that was not taken at once was to be read again
       later, so valid fell before the handshake and a valid-then-ready receiver never took
       it. The arbiter could also change data under valid.
     - medium
     - The store data register holds data and valid until the handshake, and the top's store
       arbiter changes its choice only after a transfer.
     - bench run ``test=links``: ready delayed and toggling, four SIMDs on one link, and a long
       stall. The four-state simulation (``make check-four-state-rtl``) offers a store from each
       SIMD alone on each link after reset. A core reset in mid-store is not covered. No test asserts ``rst_n`` while a store
       quarter waits for its ready. The core reset of ``test=resets`` comes among random
       traffic that issues stores, but the bench does not make sure that one is in flight.
   * - 9
     - Pipelined scan enable. A register on ``scan_en`` became a scan flip-flop, shifted data
       into the enable and corrupted every chain in scan shift. Sign-off of each level alone
       does not see it.
     - medium
     - ``scan_en`` and ``test_mode`` are buffered nets with no register. Chains are flushed from
       the top ports.
     - scan shift simulation of every chain from the top ports (``make scan-shift``, 172 of 172
       chains on partition run 22 and top run 20)
   * - 10
     - East-west tracks in the partition. With one bank per macro column, about 4,400 wires had
       to cross the middle of the partition, where the macros leave only M6: 110% of the usable
       tracks.
     - high
     - Macro columns are arranged by lane half, with ``opd`` and ``res`` lanes pinned to match,
       so about 1,900 wires cross.
     - partition run 11, the first global route of the placed partition, whose congestion
       report places the overflow in the channels and over the outer macro columns
   * - 11
     - Cell estimates. The plan's registers, one buffer per port including the relay, and the
       SRAM input hold buffers come to about 46,000 placed cells per partition and 17,500 at the
       top, against 29,000 and 14,000, and the outline was full before clock tree and repair.
     - medium
     - Estimates restated and outlines enlarged. ``STAGING_ROWS`` is set from the first
       synthesis count.
     - partition run 02, the first synthesis and placement of the RTL (57,619 cells, 59.9%
       utilization)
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
       full-mask operations of any size one. For partial writes of fewer than three sources
       this misses the requirements (8.0 cycles against 4.0), and the miss is listed.
     - bench runs ``test=workload`` (interval) and ``test=partial`` (drop of a partial write
       followed at once by another operation, and the interval of partial writes of up to two
       sources in its ``partial_rate`` part)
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
       cycles after the operation, every quarter, and a return behind a full write of its
       register at every offset on every SIMD, where only the pending write holds it back
   * - 16
     - Partial return under full-rate traffic. With three-source operations in every window,
       a partial return needed a read and a write slot in one window, and the window left
       empty on request had free reads but a busy write slot, so the return never landed.
     - high
     - A partial return reads its old row in any free read slot, merges it in the holding
       register, and is written in a later free write slot. The bound from the transfer to
       the pulse under rule 6 is derived in the plan and stated.
     - bench run ``test=slots``, part ``returns``, which prints the longest wait. It fails only
       a wait over 256 cycles, so the stated bound of 320 cycles is not checked as such.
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

Reset cases
-----------

Each reset is tried alone, in the middle of traffic, and with an access in the first cycle in
which each port may take one after the reset ends. R is the edge at which the reset is first
sampled high. In every bench run the bench also checks, through every reset, that ``ctl_phase``
keeps its phase and is high from cycle C(S+4), where both resets are first sampled low at edge
S, that
the AXI4-Lite slave holds its ready and valid outputs low in a control reset and from C(S+4) to
C(R+4) of the power-up reset, and that the core ports hold their ready outputs and store valids
low in a core reset.

.. list-table::
   :header-rows: 1
   :widths: 14 36 50

   * - reset
     - case
     - covered by
   * - ``rst_n``
     - alone
     - ``test=windows``, part ``restart``: four core resets of 4 to 7 cycles, one asserted in
       each window phase. ``test=debug``: register and debug accesses while the core domain is
       in reset.
   * - ``rst_n``
     - in mid-traffic
     - ``test=resets``: operations with stores and scalar operands on every SIMD, loads on both
       links and scalar unit requests up to the reset, and a vector debug read waiting on SIMD
       2. A store that waits for its ready when the reset comes is not forced (see row 8). Its
       ``reset_return`` part writes v0 to v7 in every window up to the reset and then checks a
       partial return to another register.
   * - ``rst_n``
     - first access, issue, operand and result ports
     - ``test=resets`` and ``test=windows``, part ``restart``: an operation on every SIMD in the
       first window, whose strobe comes in the first cycle of ``iss{s}_active``, with its
       operands and results checked.
   * - ``rst_n``
     - first access, scalar unit port
     - ``test=resets``: a request offered through the reset must be taken at edge R+3.
   * - ``rst_n``
     - first access, memory and LDS returns
     - ``test=resets``: a return on each link offered through the reset must be taken at edge
       R+3.
   * - ``rst_n``
     - first access, memory and LDS stores
     - Not covered. No store is issued in the first window after a core reset.
   * - ``rst_n``
     - first access, AXI4-Lite debug access
     - Not covered. The bench starts a scalar or vector debug access only from 16 cycles after
       the reset ends, and register accesses are made during the reset, not at its end.
   * - ``ctl_rst_n``
     - alone
     - ``test=windows``, part ``debug``: a control reset of 12 cycles while a vector write or
       read waits for windows, on every SIMD.
   * - ``ctl_rst_n``
     - in mid-traffic
     - ``test=resets``: an AXI4-Lite read held by ``axi_rready`` low and a vector write in
       flight are cut, while issue, loads, stores and scalar unit requests run.
   * - ``ctl_rst_n``
     - first access, AXI4-Lite port
     - ``test=resets``: a read of ``ID`` held valid from inside the reset completes after it.
       The interface gives no cycle at which the slave first takes an access after a control
       reset, so only completion is checked.
   * - ``ctl_rst_n``
     - first access, core ports
     - Covered only by the random traffic of ``test=resets``, which runs across the release. No
       access is placed at the release cycle.
   * - ``ctl_rst_n``
     - shortest reset (8 cycles)
     - Not covered for a control reset alone. The shortest in the bench is 12 cycles. The
       four-state simulation holds ``ctl_rst_n`` for 8 cycles, together with ``rst_n``, at
       power-up.
   * - both
     - alone, at power-up
     - The start of every bench run (both low for 12 cycles). The three ``test=random`` runs
       start from random register values and the resets run from all ones. The gate-level bench
       from random and all-ones registers (sign-off, partition run 22 and top run 20, before the
       divider's stop register). The four-state simulation on the netlists of 17321df (``rst_n``
       4 cycles, ``ctl_rst_n`` 8 cycles). ``make check-four-state-rtl`` also releases both
       resets together after 8 cycles and checks the AXI4-Lite ready and valid outputs at 0 from
       C(S+4) to C(R+4) in both releases.
   * - both
     - in mid-traffic
     - ``test=resets``: operations with stores and scalar operands on every SIMD, scalar unit
       requests and the loads still in flight, with an AXI4-Lite read held by ``axi_rready``
       low.
   * - both
     - first access, issue, operand, result, scalar unit and return ports
     - ``test=resets``: an operation on every SIMD in the first window, and a scalar unit
       request and a return on each link offered through the reset and taken at edge R+3.
   * - both
     - first access, AXI4-Lite port
     - ``test=resets``: a read of ``ID`` offered through both resets completes after them. Its
       ``axi_reset`` part samples the restart edge R+1 and finds no ready or valid output high
       there. Part ``axi_power_up`` of the resets run (from all ones) and the debug run (from
       a random start that powers the divider up stopped) offers a read of ``ID`` in C(R) of the
       power-up reset, which must end with OKAY within 200 cycles. The four-state simulation
       makes the same read after its joint release.
   * - both
     - first access, memory and LDS stores
     - Not covered. No store is issued in the first window after the resets.
   * - both
     - first access, AXI4-Lite debug access
     - Not covered, for the reason given for ``rst_n`` alone.
