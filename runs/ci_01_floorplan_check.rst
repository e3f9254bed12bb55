CI run 01: floorplan check on an unlegalized placement
======================================================

The first clean-checkout CI run took the partition through global placement alone and ran the
floorplan check on that database.

What the tools said
-------------------

::

    pass: utilization after repair, as sized 55.6%
    FAIL: _45600_ lies in a macro halo
    FAIL: 882 cells in macro halos in all
    check_floorplan: 6 failure(s)

Diagnosis
---------

Global placement spreads cells without honouring the macro halos, which only legalization
keeps clear. The check was right to fail: such a database is not a placement that the floorplan
allows.

Fix
---

The CI placement stage (``scripts/flow/global_place.tcl``) legalizes after global placement and
runs ``check_placement``. The second run passed every item of the check, with the stage taking
120 s. The same run showed the design check failing once the partition became a macro of the
top, until ``vrf_simd`` was listed among the top's macros.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run 01
     - run 02
   * - cells in macro halos
     - 882
     - 0
   * - check_floorplan
     - 6 failures
     - passed
