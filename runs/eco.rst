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

Runs
----

Each run started from the same start database and cones file unless the
row says otherwise. E1 to E9 were made in a working build folder.

.. list-table::
   :header-rows: 1
   :widths: 6 34 30 30

   * - Run
     - Change
     - Result
     - Cause and next step
   * - E1
     - every gate of the new cones copied (756 cells), each placed at the
       centre of all the pins it connects to
     - global route overflow 4,410 in the strip near (2981, 202) um; 197
       cells moved over 12 rows in legalization; 3,704 router violations
       left
     - a wide net pulled every cell on it to one place, so each input now
       counts its driver and each output the centre of its loads
   * - E2
     - nets equal by random simulation taken from the start, 70 cells
     - not routed; the solver refuted 236 of the 381 matches
     - decodes that differ in one address (0x00F, 0x003C) look equal on
       256 random values, so every match is now proved by the solver
   * - E3
     - proved matches only, 525 cells, placed by centres
     - overflow 2,779; 911 violations after five router calls
     - a whole global route of this placement also overflowed (14,915),
       while the start alone routes clean, so the placement is the cause
   * - E4
     - new cells put in the places of the removed cells of the same
       register's cone
     - overflow 5,977; 4,199 violations
     - the old cones' places lie along other paths; dropped
   * - E5
     - global placement of the new cells among the start cells, held in
       place, then legalization
     - overflow 1,424, routed clean after four calls; repair after the
       route then added 827 buffers on paths the change had not touched,
       and the next route shorted nets (extraction refused 425 faults)
     - repair now holds every start cell and every untouched net, and
       runs on placement wires before the route
   * - E6
     - repair before the route, with the holds
     - routed clean; worst setup at slow -0.482 ns after extraction, on
       the core reset's recovery path to ``u_report_queue.stored[6]``,
       which the change never touched
     - the router moves neighbouring wires, so the repair after the route
       may now buffer any net, still holding every start cell
   * - E7
     - repair after the route on any net
     - setup +0.257 ns slow, hold +0.146 ns fast; sign-off's parasitics
       check found 27 nets with partial parasitics, ``electrical`` found
       17 ``ahb_wdata`` ports wired to logic without a buffer, and
       ``equiv`` found 13 ``read_data`` bits different
     - new names lacked the escaped brackets of the start's names; a
       port's diode hid its buffer; one net of the synthesized start
       netlist held another function after layout, so matches are now
       proved against the routed start netlist
   * - E8
     - new register resets taken from a register of the same unit
     - (with E7's faults) the new flops had hung on the crossing's reset
       leaf
     - kept
   * - E9
     - all of the above
     - 517 cells copied, 422 removed; routed clean in one call; setup
       +0.266 ns slow, hold +0.146 ns fast in the flow's extraction;
       sign-off ``equiv``, ``rtl``, ``frozen``, ``parasitics``,
       ``electrical``, ``slack`` and ``routing`` pass
     - judged by the whole sign-off run S1
   * - S1
     - ``signoff run --record`` of the changed top on E9
     - 30 checks pass, ``frozen`` (847 cells added, 422 removed, 0
       resized, 0 moved, 4198 nets rerouted), ``equiv``, ``rtl``,
       ``bench``, ``gatesim``, ``mutants``, ``power``, ``ir``, ``drc`` and
       ``lvs`` among them; ``clocks`` fails on one pin, a clock edge of
       158 ps at the typical corner against 150 ps at
       ``u_config_engine.queue_high_water[5]``
     - the leaf was chosen before global placement moved the flop 119 um
       from its driver; the leaf is now chosen after global placement and
       the flop placed among the leaf's sinks, a change not yet run
