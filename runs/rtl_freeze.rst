RTL freeze
==========

The RTL is frozen as of the commit that adds this record. Its files under ``rtl/`` last changed
in 0e34479 (the bank select chains of the partition, first placed in run 16). From here on, an
RTL change needs a reason from a report, a review or a failing test, and its commit names it.

What the runs since then asked for
----------------------------------

Partition runs 17 to 22 and top runs 15 to 19 changed the floorplan, the clock trees, placement
and routing settings, and the repairs, and none of them changed the RTL. The misses that are
open when the freeze is declared, and why none of them calls for an RTL change:

- The partition's global route overflow (6,402 in run 19, 1,915 in runs 21 and 22) and its
  router markers are in the channels between the macro columns and over the middle columns.
  The overflow fell with the channel widths, the blocked gaps over the middle columns and the
  M5 reserve, all of them floorplan and routing settings. The remaining ideas (keeping each
  bank's staging registers in its own row, placing relay repeaters at their pins' height) are
  placement constraints on the same netlist.
- The partition's slew, setup and hold misses after routing come from detoured nets and from
  the repairs that had not yet run on them; run 22 adds a repair on the global route. The worst
  setup path of run 19 (``debug_lane`` to ``dbg_rdata``) is one detoured two-pin net.
- The control clock lags ``clk`` at the top by the divider's clock-to-output, its inverter, the
  bypass mux and its own tree (263 ps at global route in top run 18, 237 ps in top run 19). The
  crossings between the two domains then miss hold at the top's global route. They are timed
  single-cycle, as the constraints give them, and their hold repair has been kept off so far
  because a session with both corners loaded gives the divided clock the slow corner's latency
  at the fast corner too. Repairing them in a session with one corner loaded, or clocking the
  divider's register earlier as a listed offset, are flow changes; neither has run yet.
- The clock insertion targets (595 ps for ``clk``, 700 ps for ``ctl_clk``) are missed by the
  partition's own tree (about 443 ps on the routed tree of run 19 against about 330 ps left to
  it), which is a matter of the partition's tree and floorplan.

What the freeze rests on
------------------------

The bench, coverage and mutant checks of the top pass on this RTL (``make test`` in a clean
checkout of b8c3d8d: 15 of 15 bench runs, 99.0% of lines and 97.7% of branches, 96.7% of all
mutants and 95.0% of control mutants caught). Two mutants of the top and one of the partition
survive; the README lists them, and none has a test. The partition's last complete
sign-off run (run 16) passed its coverage, mutant, gate-level, equivalence and crossing checks
on this RTL. No level yet routes clean, so a later run may still call for an RTL change; it is
then made under the rule above.

Changes under the freeze
------------------------

Five RTL changes have been made under the rule above, each in a commit of its own that names
its report, and one bench test was added for a mutant that the first change's draw brought in.
The third mends a fault of the first, which the gate-level bench found. The fourth, 37c76e6,
mends four faults that break rules of the interface specification with legal input, each with
a bench test that fails without it (``debug_return``, ``reset_return``, ``axi_reset``) or a
four-state store check (``make check-four-state-rtl``); its tests and layouts are in the records
of run 33 and top run 26, and its reasons in its commit. The fifth, 26c1f31, gates the
AXI4-Lite ready and valid outputs with the divider's stop mark, so that they are low from
C(S+4) in the first reset after power-up too. Its tests, which fail on the RTL of 943519f, are
the bench's power-up check in every run with part ``axi_power_up`` (runs started from all ones
and from random values), the four-state check's joint release and ``make check-stop-mark``; its
layout is top run 27.
The tests ran in clean checkouts of the commits named below.

Control clock stop register
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The flat timing report of top run 20 gives ``ctl_clk`` an insertion of 861.2 ps against the
700 ps target. The divider's toggle register read ``rst_n`` and ``ctl_rst_n`` through its stop
term, so it was a port register, and the port register skew bound kept it on the balanced tree
with the other port registers.

The divider now registers the stop condition in a register of its own (13a3af0), and the
toggle register reads only that register and itself. The reset stages' hold register reads the
same stop register, so hold still rises at the edge that stops ``ctl_clk`` and falls one edge
after the restart edge. The control domain still sees two ``ctl_clk`` edges in reset after the
restart. Every reset alone keeps its behaviour, since only the case of both resets reaches the
stop term. The interface specification, the integration guide and the plan give the new edges.
S is the edge at which both resets are first sampled low and R the edge at which either is
then first sampled high.

.. list-table::
   :header-rows: 1

   * - event
     - before
     - now
   * - last rising edge of ``ctl_clk`` that can come
     - S-1
     - S
   * - ``ctl_phase`` held high
     - C(S) to C(R-1)
     - C(S+1) to C(R)
   * - ``ctl_clk`` rises again
     - R
     - R+1
   * - hold rises, falls
     - S, R+1
     - S+1, R+2
   * - control domain reset at ``ctl_clk`` edges
     - R and R+2
     - R+1 and R+3

The bench checks ``ctl_phase`` from the fourth cycle in which both resets are sampled low and
takes either phase after the release, so it passes unchanged. The top's tree stage still
balances the toggle register with the port registers, so the 861.2 ps figure stands until the
tree stage clocks it early and a top run is built on it.

Debug read registers in the banks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Partition run 22's sign-off timing report misses setup by 295.2 ps from the sequencer's
``phase[0]`` to its ``dbg_rdata[6]``, and top run 20 misses by 901.4 ps from ``u_simd1``'s
``dbg_rdata[13]`` to the bridge's ``bridge_rdata[13]``. In the RTL, ``dbg_ack``, ``dbg_err`` and
``dbg_rdata`` were already registers of the sequencer, wired straight to the partition's ports.
The logic lay ahead of them: each bank's slot decode from ``phase``, its debug flag, the
16-lane select of staging register 0 under ``dbg_lane``, the OR over the four banks, and the
capture enable that loads the 32 ``dbg_rdata`` registers and ``dbg_ack``.

Each bank now registers its lane read and a done flag at the end of its write slot (17321df).
The sequencer loads ``dbg_rdata`` and raises ``dbg_ack`` from those registers one cycle later,
through a four-way OR. The acknowledge of a completed access therefore comes one cycle later,
and the time-out acknowledge is unchanged. The debug request is held until ``dbg_ack``, so the
bridge and the AXI4-Lite port need no change, and no document gives the acknowledge's cycle.
The plan's section on debug in the partition describes the new register.

sta on the partition placed from 17321df (ideal clocks, placement parasitics, slow corner),
before any routing:

::

    u_sequencer.dbg_rdata[3]$_DFFE_PP_/D     1185.87  841.14  344.73 (MET)
    u_bank3.debug_data[6]$_DFF_P_/D          1180.99 1150.47   30.52 (MET)
    dbg_ack (output)                          670.00  161.19  508.81 (MET)
    dbg_rdata[24] (output)                    670.00  134.22  535.78 (MET)

The capture into ``dbg_rdata`` now has 345 ps to spare at placement. The longest debug path
now ends at the banks' new register. It starts at the request register ``debug_lane`` on the
west edge and crosses the partition through repeaters to each bank's lane select (1,150 ps of
the 1,181 ps), which this change does not shorten. Registering the lane decode in each bank
would shorten it and has not been done. The top's path runs from the partition's
``dbg_rdata`` register through the west partner's relay to the bridge, as before. It missed
because the top was balanced against a partition tree 216 ps faster than the routed one, and
this change does not remove it.

New test for a new survivor
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The mutant check of ``make test`` at 13a3af0 drew a control mutant that every run let pass:
``u_simd1``'s ``plan_write[0]`` inverted. In the netlist that the check simulates, the
register then flips in each cycle in which it holds, so the pending write reads low in two
cycles of every window. Only a return quarter to the register of a full write, which reads no
old row, depends on that bit alone. ``test=slots``, part ``behind``, now also offers such a
return 0 to 16 cycles after the write, on every SIMD, and reads the register back (eb5580e).
The mutant, emulated in the RTL, fails the run at cycle 8,594, and the mutant check of the
bench of eb5580e on the RTL of 13a3af0 catches it in ``test=slots``. The run grows from 10,806
to 25,738 cycles.

The control domain's copy of the core reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The gate-level bench of partition run 31's sign-off (the first to run on the RTL of 13a3af0)
failed 22 of 24 runs from the all-ones start, on its synthesized and on its final netlist alike,
for example::

    fail synth/test=debug: fails from ones: BENCH FAIL cycle 616: AXI read 00010: expected
    00000000, actual ffffffff

Address 0x10 is the drop and result error count of SIMD 0, both saturated at 0xffff: the
counters had never been reset. The same RTL bench, built by Verilator from the RTL alone and
started from all ones, fails the same way on the RTL of 9692bfd and passes with 13a3af0's
changes to the RTL reverted, so the stop register is the cause, not the partition's netlist or the debug read
registers. The counters reset while ``core_up``, the control domain's copy of the core reset,
is low. That copy loads only at ``clk`` edges with ``ctl_phase`` low, so that it never changes
at a ``ctl_clk`` edge. While both resets are low ``ctl_phase`` is held high, and since the stop
is registered ``ctl_clk`` now restarts one edge later, when the two-stage core reset has
already ended. A trace from all ones shows it: both resets released at the edge at 17 ns,
``ctl_phase`` low first in the cycle after 18 ns, and ``core_rst_n`` high from 18 ns, so
``core_up`` kept its power-up 1 through the whole reset.

``core_up`` now loads also while the registered stop is high, when ``ctl_clk`` has no edge at
all, so the core reset reaches it before ``ctl_clk`` restarts (``rtl/reset_stages.sv``). Built the
same way, the RTL bench passes all 12 runs from all ones and from a random start (seed 7); at
the RTL just before it, ``test=workload``, ``debug`` and ``random`` seed 1 fail from all ones,
and ``resets`` passes. The layouts of partition run 31 and top run 24 predate this change.

Checks after the changes
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - check
     - at
     - result
   * - ``make test`` (top: lock, design, bench, coverage, mutants)
     - 13a3af0
     - 15 of 15 runs, lines 99.0%, branches 97.7%, mutants 100% (30 of 30), control 90.0%
       (18 of 20, survivors 99 and 107)
   * - ``make test``
     - 17321df
     - 15 of 15 runs, lines 99.0%, branches 97.7%, mutants 100% (30 of 30), control 90.0%
       (18 of 20, survivors 99 and 107, before the new test)
   * - ``make test``
     - eb5580e
     - 15 of 15 runs, lines 99.0%, branches 97.7%, mutants 100% (30 of 30), control 95.0%
       (19 of 20, survivor 99)
   * - ``make test``
     - the change to ``core_up``, on the tree of 405ebce
     - 15 of 15 runs, lines 99.0%, branches 97.7%, mutants 100%, control 95.0% (survivor 99)
   * - ``signoff run signoff/vrf_simd.toml --only lock,design,bench,coverage,mutants``
     - 13a3af0, 17321df
     - 15 of 15 runs, lines 100%, branches 100%, mutants 96.7% (29 of 30), control 100%, the
       store mask survivor
   * - the same
     - eb5580e
     - 15 of 15 runs, lines 100%, branches 100%, mutants 96.7% (29 of 30), control 100%, the
       store mask survivor
   * - ``make check-four-state``
     - netlists of 17321df
     - none of 40 control outputs unknown in cycles 9 to 48 (``rst_n`` 4 cycles, ``ctl_rst_n``
       8)
   * - ``make check-mutant-survivors``
     - eb5580e
     - every result as expected, 221 s; the reset hold proof passes on the new hold register

Before the changes, ``make test`` at b8c3d8d gave mutants 96.7% and control 95.0%, with the
reset hold and store handshake survivors. The reset hold mutant is no longer drawn, since the
expression that it came from has changed. For the four-state run the partition was
synthesized and placed (``make place-simd``, four threads) so that the top's synthesis could
read its abstract and views, and the top was then synthesized (``make synth-top``).

Not run on these changes: the gate-level bench, equivalence and crossing checks of sign-off,
the partition's flow past placement, the top's floorplan and placement, and flat timing. No
timing figure of a routed level reflects them yet.
