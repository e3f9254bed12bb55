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
