Release 1.1 change on the routed top
====================================

Release 1.1 adds ``QUEUE_LEVEL`` (interface reference, Queue level) to
release 1.0's routed top by a scripted ECO. The RTL, model, testbench and
constraint changes are ``eco/queue_level.patch``, which make applies to a
copy of those folders in ``build/eco/src``. Release 1.0's sources and flow
are unchanged, so ``make`` rebuilds the start database, release 1.0's
``final.odb`` of ``riverbed_cpc``, from committed files before the change
stages run on it (``tools/layout_change.mk``).

The partition is not touched. Its RTL, constraints and flow are release
1.0's, so its stages are not rerun, and its final GDS and DEF carry the same
SHA-256 as in release 1.0's run C2 (``29edfaf8…`` and ``e4975d0e…``), which
the release run records below compare.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Script
     - Work
   * - cones
     - ``scripts/eco_cones.py``
     - the fan-in cones of the changed registers (``eco/queue_level.registers``)
       in the netlist synthesized from the changed RTL with the released
       script; a net proved equal by the solver to a net of the start's
       routed netlist, or feeding an unchanged register, is taken from the
       start database, and only the rest is copied
   * - change (``5_2_route``)
     - ``flow/riverbed_cpc/change.tcl``
     - copy of the cones, rewiring of the changed registers' data pins,
       sweep of the dead gates, global placement of the new cells among the
       held start cells and legalization, scan stitching, clock leaves,
       repair with every start cell and untouched net held, routing of the
       touched nets with antenna repair
   * - repair (``5_3_eco``)
     - ``flow/riverbed_cpc/change_repair.tcl``
     - repair on the extracted corners with every start cell held
   * - final, views
     - ``finish.tcl``, ``views.tcl`` of release 1.0
     - fill, supply connection, GDS, SPEF, LEF and timing views
