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
   * - E10
     - commit ``62b6c4d``, built from an empty build folder: leaves chosen
       after global placement and each new flop moved among its leaf's
       sinks before legalization
     - 762, 855, 51, 32, 32 and 8 router violations over six calls; 5 left
       (four Metal5 shorts and one spacing fault at x 2884 to 3035 um, y 34
       to 112 um, between strip nets that the change had not touched, such
       as ``ahb_wdata[1]``); the stage saved them, and the repair's
       extraction refused the 8 shorted nets
     - a control run of E9's script on the same start and cones routed clean
       in one call, but its new flops stood 23 to 814 um from their leaf
       drivers, since global placement moves them without regard to their
       clock net; the stage now stops on router, antenna and wiring faults
   * - E11
     - E9's order (leaves chosen at the first place, then global placement),
       and every new flop hung again on the nearest leaf where global
       placement left it
     - all seven flops went onto ``clknet_leaf_170_clk`` and ``_171_``,
       whose drivers stand 42 and 57 um from the south edge at x 3114 to
       3128 um, beside the region of E10's faults, and leaf 170 went from 2 to 8
       sinks; 848 router violations after the first call; stopped
     - the cause is not proven; a leaf now takes at most two new flops, so
       that the new clock wires spread and no start sink's edge moves much
   * - E12
     - E11 with at most two new flops a leaf (commit ``6cc7405``)
     - leaves 170, 171 and 172 take two flops each and leaf 164 one, their
       drivers 7 to 48 um from the flops; 476, 12 and 0 router violations
       in three calls; the repair on extraction added 231 cells in two
       rounds; setup +0.273 ns slow, hold +0.147 ns fast in the flow's
       extraction
     - judged by the sign-off checks below
   * - Q1
     - ``signoff run --only`` with 13 checks of the changed top on E12
     - all 13 pass, ``clocks``, ``frozen``, ``equiv``, ``rtl``,
       ``slack``, ``routing`` and ``antenna`` among them; setup +0.039 ns,
       hold +0.143 ns
     - the worst setup path is the ``hresetn`` input to
       ``u_ahb_crossing.u_host_reset_sync.first`` (a ``set_max_delay``
       bound), +0.194 ns in release 1.0: the net from the port's inverter to
       the synchronizer, which the change did not touch, was routed again
       around the new wires, and its load rose from 287.7 to 311.5 fF and
       its edge at the register from 354 to 507 ps
   * - S2
     - whole sign-off of both levels on E12 in the working build, the top
       with ``--record`` (``runs/signoff.csv``), and ``make own-checks`` on
       the partition and the changed top
     - SIGNOFF PASS at both levels (30 and 31 checks passed); ``frozen``:
       884 cells added, 422 removed, 0 resized, 0 moved, 4322 nets
       rerouted; top setup +0.039 ns, hold +0.143 ns; power 59.86 mW;
       mutants 29 of 30 and 20 of 20; every own check passes, flat
       ``func`` setup +0.280 ns slow and hold +0.060 ns fast
     - the clean-checkout run of the release commit follows
       (``runs/release.rst``)
   * - C3
     - ``make signoff`` from a fresh clone of ``1baf92e`` with an empty
       build folder (``runs/release.rst``)
     - the change stages give a layout byte-identical to E12's (final DEF,
       netlist and GDS); SIGNOFF PASS at both levels with the same figures
       as S2
     - release 1.1

Timing before and after
-----------------------

Sign-off's worst slack of the top in each mode and corner, read with the
partition's Liberty views, before the change (run Q0, ``signoff run
--only slack`` on release 1.0's top rebuilt in the working build, whose
final DEF, netlist and GDS are byte-identical to those of release 1.0's
run C2) and after it (run C3). In ``shift`` the figures are those of
``func`` but for setup at slow in release 1.0 (+0.194 ns).

.. list-table::
   :header-rows: 1

   * - ``func``, corner
     - Setup, 1.0 (ns)
     - Setup, 1.1 (ns)
     - Hold, 1.0 (ns)
     - Hold, 1.1 (ns)
   * - slow
     - +0.117
     - +0.039
     - +0.449
     - +0.444
   * - typical
     - +1.201
     - +1.080
     - +0.257
     - +0.252
   * - fast
     - +1.770
     - +1.676
     - +0.144
     - +0.143

Release 1.0's worst setup at slow is the configuration broadcast from
``u_config_engine.cfg_wdata[5]`` into partition 0. Release 1.1's is the
``hresetn`` input to ``u_ahb_crossing.u_host_reset_sync.first``, a
``set_max_delay`` bound of 12 ns from the ``hclk`` budget, at +0.194 ns in
release 1.0: the change did not touch the net from the port's inverter
``_18541_`` to the synchronizer, but the router moved its wire around the
new ones, and its load rose from 287.7 to 311.5 fF and its edge at the
register from 354 to 507 ps (run Q1). Flat over both levels
(``check-flat-timing``), worst setup went from +0.230 ns to +0.280 ns and
worst hold from +0.045 ns to +0.060 ns (run C3; release 1.0 from C2).

Paths through the change
------------------------

``make change-paths`` reads both levels flat in ``func`` with the
change's constraints and reports the worst path from and to the seven
``queue_high_water`` registers and into the rebuilt ``read_data``
registers of the configuration engine (run on the working build of S2,
whose layout is byte-identical to C3's).

.. list-table::
   :header-rows: 1

   * - Paths
     - Check, corner
     - Slack (ns)
     - Worst path
   * - from ``queue_high_water``
     - setup, slow
     - +3.651
     - ``queue_high_water[3]`` to ``read_data[19]``
   * - to ``queue_high_water``
     - setup, slow
     - +1.288
     - ``u_report_queue.write_phase[1]`` to ``queue_high_water[6]``, the
       level's sum and compare
   * - into ``read_data``
     - setup, slow
     - +0.489
     - ``u_quad1/u_config.cfg_ack`` to ``read_data[61]``
   * - from and to ``queue_high_water``
     - hold, fast
     - +0.191
     - ``queue_high_water[0]`` to ``queue_high_water[5]``, scan input
   * - into ``read_data``
     - hold, fast
     - +0.159
     - ``read_data[15]`` to ``read_data[41]``, scan input

The target fails where the new registers are missing; on release 1.0's
layout it printed ``worst_paths: FAIL flat_func_slow change
from_high_water: no such registers`` and ended with an error.

Release 1.2 fix on the routed top
---------------------------------

Release 1.2 fixes review finding Q3 by a second ECO, on release 1.1's
routed top, with the same stages (``tools/layout_fix.mk``): the sources
are release 1.1's copy with ``eco/reset_window.patch`` and
``eco/reset_hold.patch`` applied in turn (``build/eco/fix_src``), the cones
of the registers of ``eco/reset_hold.registers`` are taken from the
netlist synthesized from them, and the change stages run on release 1.1's
``final.odb``, which ``make`` rebuilds along the chain 1.0, 1.1. The
partition is not touched. Every run below was made in the working build.

.. list-table::
   :header-rows: 1

   * - Run
     - What changed
     - Result
   * - F1
     - cones copied whole (first form of the fix)
     - 287 cells added, 580 nets routed again; 1412 router violations left
       after 8 calls, over and beside the calibration SRAM
   * - F2
     - start gates rewired in place (235 pins of 172 gates)
     - 121 cells added, 296 nets; 447 violations and 24 wiring faults left
       after 8 calls, in the same place
   * - F3
     - a route call that does not halve the violations makes every signal
       net lose its wires and route again along its kept global route
     - routed clean in one further call; sign-off failed ``structure`` (a
       loop through ``_18542_``, the ``core_busy`` gate that the rewiring
       reused while its output stood for the old function elsewhere) and
       ``crossings`` (``hresetn`` as data at the request, review finding D3)
   * - F4
     - fix after review round D (``hresetn`` resets the request again);
       ``eco_cones.py`` refuses cones that take a start net whose driver
       they rewire
     - the check stopped the cones on ``_00715_`` and ``_09527_``, so the
       cones are now copied whole
   * - F5
     - cones copied whole
     - routed clean; sign-off ``slack`` failed by 0.014 ns at slow, from
       ``u_quad0/cfg_ack`` to ``u_config_engine.read_data[61]``, a path
       that the stage's own extraction read at +0.470 ns
   * - F6
     - the change repair keeps 0.5 ns more setup slack where every net was
       routed again
     - every sign-off check passes but those that run the bench, whose
       reset model was still release 1.1's (run S4 below)

Routing
~~~~~~~

On release 1.1's top the change's wires could not be routed among the
kept ones. The incremental route of the 600 touched nets left 995
violations after the first call and 1009 after the second, and the router
gave its reason as more nets than tracks at the calibration SRAM's top
right corner (x 2920 to 3110 um, y 70 to 230 um), where Metal5 over the
SRAM and the channel above it carry the strip's east-west traffic. Ripping
up only the nets near the markers made it worse (5,794 violations), and a
longer time limit did not close it either. Routing every signal net again
along its kept global route, so that the router could assign every track
of the crowded places anew, closed in one call (0 violations, 0 antenna
violations, 0 wiring faults). The stage does this only when a call leaves
more than half of the previous call's violations, so release 1.1's change,
which fell from 476 to 12 to 0, routes as before and its route stage stays
byte-identical to C3's.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 fix (F6)
   * - registers rewired, registers added
     - 89, 15 (``lead`` x10 and ``settle`` x4 on ``clk``, ``posting`` on
       ``hclk``)
   * - cells added by the change, dead cells removed
     - 293, 263
   * - cells added by the change repair
     - 353 (3524 um2)
   * - nets touched by the change
     - 600
   * - untouched nets routed again
     - 21,471, every other signal net, since the incremental route did not
       close
   * - ``frozen``: ports, pins, pin order, outline, placement, clock tree
     - unchanged, but for the 263 removed cells and the 15 new clock sinks

Timing before and after
~~~~~~~~~~~~~~~~~~~~~~~

Sign-off's worst slack of the top in ``func``, before the fix (release
1.1's top, sign-off of the working build whose layout is byte-identical to
run C3's) and after it (run S4, ``signoff run`` of ``riverbed_cpc_fix`` on
the layout of F6). The reset nets of the core are driven by the same
registers as before, now fed by the lead; their recovery and removal
figures are shown at every corner. ``shift`` gives the same setup, hold
and removal figures.

.. list-table::
   :header-rows: 1

   * - Check, corner
     - Release 1.1 (ns)
     - Release 1.2 fix, S4 (ns)
     - Worst path after the fix
   * - setup, slow
     - +0.039
     - +0.104
     - ``hresetn`` to the host-reset synchronizer (``set_max_delay``)
   * - setup, typical
     - +1.080
     - +1.143
     - the same
   * - setup, fast
     - +1.676
     - +1.726
     - the same
   * - hold, slow
     - +0.444
     - +0.428
     - ``u_snapshot_pipe.second_data[17]`` to a scan input
   * - hold, typical
     - +0.255
     - +0.253
     - ``u_combiner.cal_set[411]`` to a scan input
   * - hold, fast
     - +0.143
     - +0.139
     - the same
   * - recovery, slow
     - +1.954
     - +1.982
     - ``rst_pipe_top_final`` to ``u_report_queue.stored[6]``
   * - recovery, fast
     - +5.667
     - +5.683
     - the same
   * - removal, slow
     - +0.753
     - +0.747
     - ``hresetn`` to ``u_ahb_crossing.posting``
   * - removal, fast
     - +0.249
     - +0.274
     - ``hresetn`` to ``u_ahb_slave.ahb_rdata[26]``

The ``hresetn`` bound gained 0.065 ns at slow: its net was routed again
with every other, and the repair of F6 kept 0.7 ns of margin in the
stage's own timing. The 0.016 ns lost on hold at slow and 0.004 ns at fast
are scan-input paths whose wires were routed again; no start cell was
resized or moved.

Paths through the fix
~~~~~~~~~~~~~~~~~~~~~

``make fix-paths`` reads both levels flat in ``func`` with the fix's
constraints and the layout flow's parasitics of F6.

::

    worst_paths: flat_func_slow change from_new_registers max slack 5.514 from u_reset_pipe.lead[9]$_DFF_P_/Q to u_reset_pipe.core_busy$_DFF_P_/D
    worst_paths: flat_func_slow change to_request max slack 8.189 from hresetn to u_ahb_crossing.request$_DFFE_PN0P_/RESET_B
    worst_paths: flat_func_slow change to_payload max slack 1.884 from ahb_addr[10] to u_ahb_crossing.core_data[35]$_DFFE_PP_/D
    worst_paths: flat_func_slow change to_crossing_state max slack 5.180 from u_reset_pipe.rst_pipe_top_final$_DFF_P_/Q to u_ahb_crossing.core_request$_DFF_PP0_/RESET_B
    worst_paths: flat_func_slow change to_reset_pins min slack 0.724 from hresetn to u_ahb_crossing.posting$_DFF_PN0_/RESET_B
    worst_paths: flat_func_fast change from_new_registers min slack 0.181 from u_reset_pipe.lead[2]$_DFF_P_/Q to u_reset_pipe.lead[3]$_DFF_P_/D
    worst_paths: flat_func_fast change to_request min slack 0.177 from u_ahb_crossing.u_core_busy_sync.first$_DFF_P_/Q to u_ahb_crossing.request$_DFFE_PN0P_/SCD
    worst_paths: flat_func_fast change to_payload min slack 0.163 from u_ahb_crossing.core_data[44]$_DFFE_PP_/Q to u_ahb_crossing.core_data[46]$_DFFE_PP_/SCD
    worst_paths: flat_func_fast change to_reset_pins min slack 0.259 from hresetn to u_ahb_crossing.posting$_DFF_PN0_/RESET_B

S4 passed every check but those that run the bench on the fixed sources
(``bench``, ``coverage``, ``mutants``, ``gatesim``, ``power``, ``ir``) and
the two that follow from them (``goals``, ``record``): the testbench in the
patch still modelled release 1.1's reset latency. ``drc`` passed with the
kit's extra rules in 1030 s.

Run S5 judged the same layout, rebuilt from commit ``8ace000`` in a fresh
clone (the first attempt at the release run, stopped after its layouts and
views), with the testbench that reaches the design through its ports
only. Its frozen figures and slacks equal S4's, and ``bench``, ``gatesim``,
``coverage``, ``mutants``, ``power`` and ``ir`` passed. Without the
partition's own run in that build, ``levels`` failed, ``lvs`` could not
take the partition as clean, ``drc`` checked the SRAMs inside the
partitions and failed on 8,192 off-grid Metal1 pin shapes of the kit's
SRAM cells (``RM_IHPSG13_1P_BLDRV``), and ``power`` left the partitions'
power out (23.93 mW). After the partition's own run passed on the same
build, ``signoff run --only power,levels --record`` gave 60.69 mW and
``levels`` passed. S5's ``--record`` wrote the fixed top's rows of
``runs/signoff.csv``, which the release run compares against.
