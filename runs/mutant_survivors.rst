Surviving mutants
=================

The sign-off mutant check leaves three mutants alive. Two come from the top's draw and one
from the partition's. No bench test can catch any of them without checking something that
the interface leaves open, so each one was compared with the original RTL by a proof.

What the tools said
-------------------

::

    signoff run signoff/vrf_top.toml --only mutants -j 4 --out build/signoff/mut_top
    PASS  mutants      2 of 2 items passed, 430 s
      note: survivor 14 (all): rtl/reset_stages.sv:40: '!rst_n && !ctl_rst_n' stuck at 0 in
            '(!rst_n && !ctl_rst_n) || both_low', in the logic of u_reset_stages.hold
      note: survivor 99 (control): rtl/store_port.sv:70: u_simd3.u_store.st_valid stuck at 1
            in 'st_valid & st_ready', in the logic of u_simd3.u_store.handshake

    signoff run signoff/vrf_simd.toml --only mutants -j 4 --out build/signoff/mut_simd
    PASS  mutants      2 of 2 items passed, 99 s
      note: survivor 22 (all): rtl/store_port.sv:115: u_store.capture stuck at 1 as the
            condition of 'if (capture) begin', in the logic of u_store.st_mask

.. list-table::
   :header-rows: 1

   * - level
     - all mutants caught
     - control mutants caught
     - survivors
   * - ``vrf_top``
     - 29 of 30, 96.7% (one more proved equivalent by the check)
     - 19 of 20, 95.0%
     - 14, 99
   * - ``vrf_simd``
     - 29 of 30, 96.7%
     - 20 of 20, 100%
     - 22

The check's own proofs of mutants 14 and 99 ended undecided, with empty logs. For mutant 22 it
found a difference at frame 7. Both checks were run again after the proofs were committed and gave
the same figures and survivors in 470 s and 112 s. ``make test`` then passed its five checks,
with the same two survivors in its mutant check.

How the proofs work
-------------------

You run them with ``make check-mutant-survivors``, which calls
``scripts/check/mutant_survivors.sh``. It reads the RTL as the mutant check does and flattens
each level. Registers that ``clk`` does not clock, the SRAM macros, the clock gates and the clock
mux are cut to free values, which can only widen what a proof has to cover. The original design
stays whole, and the mutated gate or register is built beside its original from the same
signals. A proof then shows that the two agree wherever something reads them, so the mutated
design goes through the same states and drives the same outputs. Each proof is paired with a
run that drops one condition and must fail. ``scripts/check/net_readers.py`` lists the
registers and ports that read a mutated register.

.. list-table::
   :header-rows: 1

   * - run
     - condition
     - expected
     - result
   * - ``store_handshake``
     - core reset low for at least four cycles
     - pass
     - pass, 5 s
   * - ``store_handshake_short_reset``
     - core resets of any length after power-up
     - fail
     - fail at step 32, 11 s
   * - ``reset_hold_readers``
     - every register that reads ``hold`` is on ``ctl_clk``
     - pass
     - pass, 8 registers
   * - ``reset_hold``
     - ``ctl_clk`` registers sample values after the ``clk`` edge
     - pass
     - pass, 3 s
   * - ``reset_hold_before_edge``
     - ``ctl_clk`` registers sample values before the edge
     - fail
     - fail at step 2, 3 s
   * - ``store_mask_readers``
     - only the port ``st_mask`` reads the register
     - pass
     - pass
   * - ``store_mask``
     - masks compared while ``st_valid`` is high
     - pass
     - pass, 273 s
   * - ``store_mask_every_cycle``
     - masks compared in every cycle
     - fail
     - fail at step 5, 2 s

The whole script took 305 s and ended with ``mutant_survivors: PASS, every result as
expected``. The readers check was also run once against ``clk`` for ``hold``, and once without
the allowed port for ``st_mask``, and failed both times.

Store handshake, top mutant 99
------------------------------

The mutant takes every cycle in which ``st_ready`` is high as a handshake of ``u_simd3``'s store
port. The link stage raises ``st_ready`` only for a quarter that it saw offered in the last cycle
and has not taken yet. The proof shows that ``st_ready`` is never high while ``st_valid`` is low,
from any power-up state, once a four-cycle reset has acted and as long as every later core reset
lasts the four cycles that the interface asks for. The two handshakes therefore never differ.

With shorter resets allowed, the run finds a one-cycle reset while a quarter is offered. The link
stage stages the reset with two registers and the partition with four, so the link leaves reset
two cycles earlier. It sees the quarter still offered and raises ``st_ready`` after the partition
has dropped ``st_valid``. A test would have to break the reset rule to show this.

Reset hold, top mutant 14
-------------------------

The mutant raises ``hold`` one edge late, at the edge after both resets are first sampled low.
Only ``ctl_clk`` registers read ``hold``: ``ctl_stage2`` and seven registers of ``u_control``,
through ``ctl_domain_rst_n``. While ``test_mode`` is low, ``ctl_clk`` rises where the divider's
toggle register rises, and never at the edge where both resets are first sampled low. In the
order that the bench's simulators use, a ``ctl_clk`` register samples ``hold`` as ``clk``'s
registers have just set it, and the proof shows that both versions agree at every ``ctl_clk``
edge from any start.

When the ``ctl_clk`` registers sample the value from before the edge, the proof fails. Hold
timing makes them sample it so in silicon. With a single edge at which both resets are sampled
low, ``ctl_clk`` restarts at the next edge, where the mutant's ``hold`` is still low. The control
domain then misses the two ``ctl_clk`` cycles of reset that the interface gives after the
restart. No bench can show this difference. The original design raises ``hold`` at the edge that
stops ``ctl_clk``, so it never changes at a ``ctl_clk`` edge.

Store mask, partition mutant 22
-------------------------------

The mutant loads ``st_mask`` in every cycle instead of at capture. Nothing inside the partition
reads the register, only its port. While ``st_valid`` is high the queue head and the quarter
stay as they were at capture, so the mutant loads the captured value again. The proof shows
this with every partition input free, from any power-up state after a four-cycle reset.

The mutant is not equivalent at the partition's ports. It changes ``st_mask`` in cycles where
``st_valid`` is low, and the run that compares every cycle fails. The interface gives the store
fields no value while valid is low, so no test may check them, and the mutant stays a survivor.
The link stage loads its empty output buffer from the chosen partition's fields in every cycle,
so the change would also show on ``mem_st_mask`` and ``lds_st_mask`` while their valid is low.
That was read from the RTL and not proved.

Found on the way
----------------

The link stage's round robin indexes its requests with ``2'(int'(last) + k)``. That cast keeps
the sign of ``int``, so indices 2 and 3 read as -2 and -1, which lie out of range. Yosys with
``read_slang`` builds undefined values there. Verilator and synthesis, where ``opt_expr
-mux_undef`` drops the undefined inputs, both take the intended SIMD. The proofs resolve the
values as synthesis does. Without that, the first handshake run failed at step 34 with the link
granting SIMD 3 for a quarter from SIMD 2. The RTL is frozen and was not changed.

Not checked
-----------

- Runs with ``test_mode`` high, where ``ctl_clk`` follows ``clk``.
- The handshake of partitions other than ``u_simd3``, which the draw did not pick.
- The store mask's effect on the top's link ports while their valid is low.

After the divider's stop register
---------------------------------

The divider's stop register (commit 13a3af0) changed the top's draw. ``make test`` at eb5580e
catches 100% of all mutants and 95.0% of the control mutants, with survivor 99 left. The reset
hold mutant (14) is no longer drawn, and ``make check-mutant-survivors`` still passes on the new
hold register (221 s). A new control survivor of that draw, the sequencer's pending-write bit
inverted, is caught by the extended ``test=slots`` part ``behind`` (eb5580e).

Reset hold proof withdrawn
--------------------------

37c76e6 replaced the reset stages' hold register by a hold taken from the divider's first stop
register at edges without a rising ``ctl_clk`` edge, together with the register that ends it.
Run on that RTL, ``reset_hold`` failed (the proof gives FAIL, expected PASS), since its model is
the mutated form of the old register, whose mutant (14) is no longer drawn since 13a3af0. The
two reset hold proofs and their readers check are therefore no longer run, and
``scripts/check/reset_hold_proof.sv`` is removed. The sign-off mutant check of the top passes
with 100% and 95.0% on 37c76e6, with survivor 99 alone.


Stop mark, top mutant 15
------------------------

The stop mark of 26c1f31 changed the top's draw again. ``signoff run signoff/vrf_top.toml
--only lock,design,bench,coverage,mutants`` on the power-up bench catches 96.7% of all mutants
and 95.0% of the control mutants, with two survivors::

    15,all,survived,,"rtl/reset_stages.sv:67: u_clock_divider.stop stuck at 0 in
        'stop || stop_delayed', in the logic of u_reset_stages.ctl_stopped"
    98,control,survived,,"rtl/store_port.sv:70: u_simd3.u_store.st_valid stuck at 1 in
        'st_valid & st_ready', in the logic of u_simd3.u_store.handshake"

Survivor 98 is the store handshake mutant above under a new number, and its proof still
passes. The same check on 26c1f31 with the bench from before the power-up tests gave the same
figures and survivors, so mutant 15 comes with the mark and not from a weaker bench.

Mutant 15 takes the mark from the delayed stop register alone. The two marks differ only in the
cycle in which the stop register rises, C(S+3) of a run of both resets. In operation the control
domain has taken its reset by then, so the handshake registers are low and the outputs agree.
In the first reset after power-up the outputs are undefined before C(S+4). No bench may check
that cycle, so no test can catch the mutant. ``make check-mutant-survivors`` compares the outputs
with those of a mark from the delayed register alone in the stop mark check (``SHADOW=delayed``),
over 4,000 random power-ups with random resets and traffic, from C(S+4) of the first reset on.
A mark from the stop register alone must fail the same comparison (``SHADOW=stop``), since it
falls at edge R while registers that powered up high have not been reset yet.

.. list-table::
   :header-rows: 1

   * - run
     - mark compared
     - expected
     - result
   * - ``stop_mark_delayed``
     - the delayed stop register alone (mutant 15)
     - pass
     - pass, no difference from C(S+4) on, 484 cycles before it
   * - ``stop_mark_stop_alone``
     - the stop register alone
     - fail
     - fail, 292 cycles differ

This is a comparison over random starts, not a proof. Run on an RTL copy with the mutant, the
stop mark check also passes its two-cycle rule and the interface property, so the stop register
in the mark serves only cycles that the interface leaves undefined.
