top_22: a supply grid of their own for the scalar SRAMs
=======================================================

Top run 22 rebuilds the power grid of release 1.0's routed top (``build/vrf_top/final.odb`` of
the clean af5da79 checkout) in a scratch session and runs the sign-off command's ``power`` and
``ir`` checks on each result, with the top's own configuration and bump model and only the
database path changed::

    signoff run EXPERIMENT.toml --only power,ir -j 2 --out ...

The session deletes every VDD and VSS special wire and sources a variant of
``scripts/top/power.tcl``, which runs ``pdngen`` again. Signal wires are left as they are, so
the databases serve the drop analysis only; nothing was routed, checked for DRC or timed. The
first variant is the script of 587f578 unchanged. It gives back the same 91,034 VDD and 91,247
VSS shapes as the release database and the release's drop to the figure (3.36% and 3.67%), so the
rebuild reproduces the grid. Each analysis took about 8.5 minutes.

Cause
-----

``ir/VDD.voltage.csv`` puts the worst drop on the four scalar SRAMs ``u_sgpr.u_sram0`` to
``u_sram3`` in the 15.8 um west strip. Each draws 4.78 mW (6.8 mA) in an 8.4 by 42 um outline
at x = 1.6 to 10.0 um. The nearest VDD bump column is the M9 strap at x = 18.58 um. Current
times resistance on each segment of ``ir/VDD.current.csv`` within 25 by 50 um of the die corner
(with the kit's sheet resistances and the strap widths) shows the drop spread over every layer
rather than one bottleneck, up to 2.5 mV on a segment of the SRAM's M4 rails, 3.6 on M5, 5.0 on
M6, 4.1 on M7, 5.7 on M8 and 3.6 on M9. The SRAMs were joined only by the core's M5 straps every
5.4 um, its M6 every 10.8 um and its M8 every 25 um, and the worst M8 segment carried 2.2 mA over
the 10.3 um from x = 14.7 to 4.4 um.

Variants
--------

.. list-table::
   :header-rows: 1
   :widths: 8 60 16 16

   * - variant
     - grid
     - VDD drop
     - VSS drop
   * - release
     - as 587f578
     - 3.36%
     - 3.67%
   * - B
     - a macro grid on the scalar SRAMs: M5 straps every 1.08 um and M6 every 2.16 um, joined
       M4-M5, M5-M6 and M6-M7
     - 2.66%
     - 2.45%
   * - E
     - B, with M8 every 12.5 um in place of 25
     - 1.60%
     - 1.10%
   * - D
     - E, with M7 straps every 5.4 um in the macro grid, joined to M8
     - 1.25%
     - 0.90%
   * - G
     - D, with the M8 straps 2.0 um wide in place of 1.6 (the kit's widest)
     - 1.09%
     - 0.88%

The limit is the top's share of 1.3%. B moved the largest segments to M8 (11.1 mV on the run
from x = 14.7 to 4.4 um). E split that current over twice as many M8 straps, and D gave it M7
nodes over the SRAM, so that its M8 runs end at x = 9.3 um. G is taken into
``scripts/top/power.tcl``. In G the sign-off command passes ``ir`` with 1.09% (7.6 mV) on VDD
and 0.88% on VSS, both at ``u_sgpr.u_sram3``.

The drop maps, drawn by ``scripts/check/drop_map.py`` from ``ir/VDD.voltage.csv`` with the worst
drop in each 5 um tile (the partitions are blank, since their own drop is theirs): before,
``runs/top_22_drop_vdd_before.png``, and after, ``runs/top_22_drop_vdd_after.png``. Tiles over
1.3% go from 54 to none:

.. image:: top_22_drop_vdd_before.png
   :width: 45%

.. image:: top_22_drop_vdd_after.png
   :width: 45%

Costs and what is not known
---------------------------

M8 carries no signals, so its density costs no tracks. The macro grid takes about a fifth of
the M5, M6 and M7 tracks over the four SRAMs, which are 8.4 um of the west strip's 15.8 um. Its
M7 straps run along the strip, where the west strip's own routes run too. pdngen placed the new
grid without a new warning (the 24 PDN-0110 warnings, a missing M6-M7 via at x = 317.6 um on the
partitions' edge, are the release's own). This run neither routed nor checked the new grid for
DRC or LVS. The next flow run of the top shows both, and its own drop.
