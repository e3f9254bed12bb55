Run 14: per-lane scalar select registers kept apart
===================================================

The forwarding mux takes, for each operand and lane, a select register that is meant to sit
beside that lane's mux slice. Synthesis merged the 16 per-lane copies of each operand's scalar
select into one register, since they load the same value. Each copy now sits in a module of its
own, ``select_register``, which the synthesis keeps as a hierarchy, so the copies stay apart.
Run 14 is the partition's synthesis and its stages through the scan swap with this RTL. Runs 10
to 13 were made before the change.

What the tools said
-------------------

::

    58324 3.25E+04 vrf_simd
        2    0.365 select_register$vrf_simd.u_operand.g_scalar_select[0].g_lane[0].u_select
    swapped 12654 flops, 12654 scan flops in 40 chains of at most 317

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run 12
     - run 14
   * - synthesized cells
     - 58,183
     - 58,324
   * - flops
     - 12,609
     - 12,654
   * - scalar select registers
     - 3
     - 48

The bench, coverage and design checks pass on the new RTL. The partition was not placed again
in this run.
