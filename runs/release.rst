Release record
==============

.. list-table::
   :header-rows: 1

   * - Release
     - Commit
     - Runs
   * - 1.3
     - ``3dc2fb4``
     - C6 (``make signoff``) and R6 (``make release``), below
   * - 1.2
     - ``fca9ff6``
     - C4 (``make signoff``) and R4 (``make release``), below
   * - 1.1
     - ``1baf92e``
     - C3 (``make signoff``) and R3 (``make release``), below
   * - 1.0
     - ``687e51e``
     - C2 and R2, section Release 1.0

A fresh clone lists no tag, so each release is named by its commit.

Release 1.3
-----------

Change
~~~~~~

Release 1.3 is commit ``3dc2fb4``. It fills both levels, so that the block
meets the kit's density rules as a hard block, and changes no RTL and no
cell, wire or net (specification, Release 1.3 change). Fill is the last
stage of each level (``make fill-layout``): ``scripts/fill.py`` draws
Activ and metal fill into a copy of the routed GDS, and the same metal is
added to a copy of the routed database as fill shapes, from which each
corner is extracted. The partition starts from release 1.0's routed
partition and the top from release 1.2's routed top, which ``make``
rebuilds along the chain 1.0, 1.1, 1.2; an ECO starts from the routed
database, which holds no fill, and the fill stage then runs on its result.
Each level has a sign-off configuration of its own for release 1.3,
``signoff/antenna_quad_fill.toml`` and ``signoff/riverbed_cpc_fill.toml``,
with the locked limits, ``[decks] density = true``, the kit's extra rules
and a ``[frozen]`` table against its start that keeps ports, netlist,
placement, clock tree, pins, pin order, outline and every wire and via,
with only the pseudo-net of the fill shapes excepted. The fill plan and
its review (findings F1 to F10) are in the design review, Release 1.3
change, and the trials and figures in ``runs/fill.rst``.

Sign-off's extraction does not count the database's fill (its slack is
release 1.2's to the picosecond), while the layout flow's extraction does,
so fill's effect on timing is judged by flat timing of both levels on the
filled parasitics at both corners in both modes, against the same sessions
without fill (``make check-fill-timing``, an own check). Fill costs
0.007 ns of flat setup slack, on the ``hresetn`` path, which the top's own
bound (+0.104 ns at sign-off) covers, and flat hold at the fast corner
rises from +0.049 to +0.063 ns.

The bench patch ``eco/reset_cases.patch``, applied after release 1.2's to
a copy in ``build/eco/cases_src``, adds the runs ``pickup`` and
``reset_cases`` (``runs/bench_1_3.rst``): a case of its own for each
outcome of the reset table that had none, and the pickup of a held table
write measured at the ports. Release 1.2's runs and five of the seven
findings' sections pass in both simulators. The ports place the pickup at
29 ``clk`` cycles after ``rst_n`` rises, where the reset table gives 30 to
32, so ``pickup`` and sections E1 and E2 fail and stay in as listed miss
H1 (minor: one cycle in which a host reset leaves a write carried out that
the table calls dropped; design review, Release 1.3 change). No RTL was
changed for it. The sign-off bench of release 1.3 runs release 1.2's ten
runs, and the new cases run in ``make bench-1.3`` and ``make
bench-four-state-1.3``.

Against release 1.2
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.2 (C4)
     - Release 1.3 (C6)
   * - fill
     - none
     - Activ and Metal1 to TopMetal2 at both levels, in the GDS; the metal
       also in the database as fill shapes
   * - cells added, removed, resized, moved; nets rerouted (``frozen``)
     - against release 1.1: 682, 263, 0, 0; 17545
     - against release 1.2 (top) and 1.0 (partition): 0, 0, 0, 0; 1, the
       pseudo-net of the fill shapes, excepted
   * - density, assembled block, lowest layer against its minimum
     - Metal2 11.29% (35%), Activ 30.65% (35%); density not checked
     - Metal2 37.50%, Activ 37.08%; every layer and window within the
       kit's rules at both levels (sign-off ``drc`` with density)
   * - flat setup and hold (own checks)
     - +0.249 ns slow, +0.049 ns fast, without fill
     - the same without fill; +0.242 ns and +0.063 ns on the filled
       parasitics
   * - hand-off GDS, DEF and SPEF
     - routed
     - filled (``build/layout/riverbed_cpc_fill/``)
   * - abstract, timing views, netlist, SDC, ports, pins, outline
     - release 1.2's
     - unchanged
   * - bench cases of the reset table
     - several outcomes without a case; pickup not measured
     - every outcome with a case but one unreachable half of B5; pickup
       measured at 29 cycles (listed miss H1)

Runs
~~~~

Release 1.3 is signed off by one ``make signoff`` run from a fresh clone of
commit ``3dc2fb4`` with an empty build folder and the sign-off lock beside
it (C6), followed by ``make release`` on the same build (R6). Both ran with
8 layout threads and ``signoff run -j 8``. The first clean-clone run, C5 on
commit ``4477f37``, passed every sign-off and own check but ended with exit
code 2: ``make port-budgets`` looked for the partition's timing tables
under release 1.0's sign-off folder. Commit ``3dc2fb4`` points it at the
filled partition's, and changes nothing else. C6 took 6697 s (112 minutes)
and gave the same verdicts and figures as C5. The commits after ``3dc2fb4``
change only documents, run records and the tables that C5 and C6 generated.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Command
     - Wall time
     - Outcome
   * - S6
     - ``4b5738e`` to ``4f395f9``
     - ``signoff run --record`` of both filled levels in the working build
       (the top in two parts, the decks, power, IR and levels after the
       partition's run)
     - 828 s; 941 s and 1157 s
     - SIGNOFF PASS ``antenna_quad_fill`` (30 checks); every check of
       ``riverbed_cpc_fill`` passed; ``runs/signoff.csv`` written
   * - C5
     - ``4477f37``
     - ``make signoff`` in a fresh clone, empty build folder, lock beside it
     - 7060 s
     - exit code 2; SIGNOFF PASS ``antenna_quad_fill`` (31 passed) and
       ``riverbed_cpc_fill`` (32 passed); ``frozen-table-check`` passes for
       both ECOs; own checks 8 of 8; ``handoff-tables`` failed on
       ``port-budgets`` alone. On C5's build with the fix of ``3dc2fb4``,
       ``make handoff-tables`` passed in 44 s
   * - R5
     - ``4477f37`` (with ``3dc2fb4``'s Makefile, which ``make release``
       does not read differently)
     - ``make release`` on C5's build
     - 1540 s
     - exit code 0; SIGNOFF PASS at both levels with the release bars (31
       and 32 checks passed, ``frozen`` and ``drc`` with density among
       them); the kit's extra rules were not run, since a release of over
       10,000 cells leaves them out (C5 ran them at both levels)
   * - C6
     - ``3dc2fb4``
     - ``make signoff`` in a fresh clone, empty build folder, lock beside it
     - 6697 s
     - exit code 0; SIGNOFF PASS ``antenna_quad_fill`` (31 passed) and
       ``riverbed_cpc_fill`` (32 passed; ``drc`` with density and the
       extra rules, ``frozen``, ``levels`` and ``record`` among them);
       ``frozen-table-check`` passes for both ECOs; own checks 8 of 8;
       generated tables and pictures written; every figure equal to C5's
   * - R6
     - ``3dc2fb4``
     - ``make release`` on C6's build
     - 1280 s
     - exit code 0; SIGNOFF PASS at both levels with the release bars (31
       and 32 checks passed); the kit's extra rules left out as in R5. R6
       ran while C6's IR-drop check was still running on the same build;
       neither writes what the other reads
   * - P5
     - ``4477f37``
     - ``make bench-four-state`` in a clone, of release 1.2's testbench
       (``BENCH_DESIGN=designs/riverbed_cpc_fix.json
       BENCH_INC=build/eco/fix_src/tb``), of the partition's
       (``BENCH_DESIGN=designs/antenna_quad.json``), and ``make
       bench-four-state-1.3``
     - 4.3 s, 2.8 s and 4.7 s of simulation (15 s in all)
     - the ten runs of the top and the eight of the partition passed (the
       record of P1 said nine, a miscount); of release 1.3's twelve, the
       ten of release 1.2 passed and ``pickup`` and ``reset_cases`` failed
       on listed miss H1
   * - CI
     - ``4477f37``
     - ``.ci/run`` in a fresh clone, empty HOME, ``CI=true``
     - 706 s
     - 7 of 7 steps passed
   * - own checks on bad inputs
     - ``dee33a7``
     - ``make own-checks-bad`` with the release's check settings
     - 56 s
     - every own check refused its bad input (8 of 8, the fill timing
       among them)

The sources, scripts and tools of ``4477f37`` and ``dee33a7`` equal those
of ``3dc2fb4`` but for the Makefile's settings of the port-budget table,
which neither P5, CI nor the own checks on bad inputs read.

C5 and C6 rebuilt the chain 1.0, 1.1, 1.2 and the fill from committed
files. Their
routed layouts carry the SHA-256 of C4 (partition ``29edfaf8…`` and
``e4975d0e…``, release 1.2's top ``9a55f27a…`` and ``6f4dbbf6…``). The fill
stage's DEF and SPEF are byte-identical to those of the working build
(partition DEF ``dabe1f84…``, top DEF ``8f5df94f…``, top slow SPEF
``563995ce…``). The filled GDS differ from the working build's only in the
date fields that the GDS writer puts in the library and in every cell
header (2040 bytes of the partition's 50 MB), since the fill script writes
the time of writing.

Sign-off figures of C5
~~~~~~~~~~~~~~~~~~~~~~

::

    SIGNOFF PASS antenna_quad_fill: 31 passed; not applicable: rebuilt, levels, faults
    figures: bench_symbol_cycles=572 synth_cells=18352 die_area_um2=1.2779e+06
      core_area_um2=1.2584e+06 cell_area_um2=4.1043e+05 wire_length_um=8.8601e+05
      power_mw=9.1882 period_ns=8.47 setup_slack_ns=0.93719 hold_slack_ns=0.1105
      timed_endpoints=15706 exceptions=4 excepted_endpoints=0
    PASS  drc          3 of 3 items passed, 783 s
    PASS  frozen       21 of 21 items passed, 95 s
      cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=1
      note: layer/Metal1 to layer/TopMetal2: frozen.except allows 1 changes (fill)

    SIGNOFF PASS riverbed_cpc_fill: 32 passed; not applicable: rebuilt, faults
    figures: bench_symbol_cycles=572 synth_cells=12335 die_area_um2=6.6168e+06
      core_area_um2=6.5692e+06 cell_area_um2=3.8588e+05 wire_length_um=3.8313e+06
      power_mw=60.686 period_ns=8.47 setup_slack_ns=0.10443 hold_slack_ns=0.13911
      timed_endpoints=16756 exceptions=26 excepted_endpoints=1206 max_delays_ns=38
    PASS  drc          3 of 3 items passed, 1046 s
    PASS  frozen       21 of 21 items passed, 145 s
      cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=1

    own-checks: PASS check-fill-timing in 23 s
      fill_timing: PASS func slow, filled parasitics: setup +0.242 ns (without +0.249), hold +0.216 ns (without +0.330)
      fill_timing: PASS shift slow, filled parasitics: setup +0.242 ns (without +0.249), hold +0.216 ns (without +0.330)
      fill_timing: PASS func fast, filled parasitics: setup +1.844 ns (without +1.847), hold +0.063 ns (without +0.049)
      fill_timing: PASS shift fast, filled parasitics: setup +1.844 ns (without +1.847), hold +0.063 ns (without +0.049)

``nets_rerouted`` counts the pseudo-net ``fill``, under which the check
reads the database's fill shapes, and which ``frozen.except`` names with
its reason; no signal or supply net changed.

State at sign-off
~~~~~~~~~~~~~~~~~

Release 1.3 is signed off by run C6 with the kit's density rules
at both levels, passes the release bars in run R6, and every own check
passes, the flat timing on the filled parasitics among them. Every layer
of each level and of the assembled block meets the density rules after
fill. Releases 1.2, 1.1 and 1.0 stay signed off by runs C4 and R4, C3 and
R3, and C2 and R2, at their commits. ``signoff/pending`` is empty.

.. list-table::
   :header-rows: 1

   * - Item
     - State
   * - RTL, model and testbench
     - every bench run of release 1.2 passes in Verilator (sign-off
       ``bench``, C6) and in the four-state simulator (run P5, on
       ``4477f37``, whose sources equal the release commit's); release
       1.3's cases pass but for listed miss H1 (``runs/bench_1_3.rst``);
       sign-off ``design``, ``bench``, ``gatesim``, ``mutants`` and
       ``coverage`` pass at both levels
   * - equivalence
     - sign-off ``equiv`` and ``rtl`` pass at both levels, with ``scan_en``
       = 0; in ``rtl``, 151 of 11,984 compare points of the partition and
       20 of 11,188 of the top rest on random cycles, not on proof
   * - layouts and views
     - routed and filled at both levels; the filled GDS, DEF and SPEF, the
       top's abstract, timing views and the chip's SDC are written and read
       back by ``make views`` (``doc/integration.rst``)
   * - not checked
     - sign-off's timing, clock and power checks do not see the fill, and
       the own check's flat sessions stand in for its timing; the SRAMs'
       insides are kit black boxes; the top's sign-off timing uses the
       partition's Liberty views, written without fill, and flat timing is
       the own check's
   * - known weaknesses
     - listed in ``doc/verification.rst``; the mutants that survive change
       nothing that a port sequence can show (``runs/mutants.rst``); fill
       and its timing are in ``runs/fill.rst``; the worst paths of release
       1.2 (unchanged in 1.3) are in ``runs/paths_release_1_2.rst``, the
       paths through the fix in ``runs/eco.rst``, those of release 1.1
       in ``runs/paths_release_1_1.rst`` and, for release 1.0 with what
       each would need to gain 0.2 ns, in ``runs/paths.rst``

Release 1.2
-----------

Change
~~~~~~

Release 1.2 is commit ``fca9ff6``. It fixes review finding Q3 (design
review, Release 1.1): in releases 1.0 and 1.1 a posted write whose address
phase falls in the 40 to 60 ns between the core reset state leaving for the
``hclk`` side and ``rst_n`` reaching the core registers is answered OKAY and
lost. In release 1.2 the reset nets follow ``rst_n`` by 15 ``clk`` cycles,
so that ``STATUS`` bit 0 and the ERROR answers start before the core
resets, and a table write answered OKAY is held through a core reset and
carried out once the core leaves it (specification, Release 1.2 change;
interface reference, Resets). The fix is ``eco/reset_hold.patch``, which
make applies to a copy of release 1.1's sources after
``eco/queue_level.patch`` and ``eco/reset_window.patch``, and a second
ECO on release 1.1's routed top, which ``make`` rebuilds from committed
files along the chain 1.0, 1.1, 1.2 (``runs/eco.rst``, Release 1.2 fix on
the routed top). The partition is release 1.0's, untouched.

Where each release's sources are: ``rtl/``, ``model/``, ``tb/`` and
``constraints/`` hold release 1.0, frozen. Release 1.1's are those with
``eco/queue_level.patch`` applied, and release 1.2's are release 1.1's with
``eco/reset_window.patch`` (the bench run that shows the fault) and
``eco/reset_hold.patch`` (the fix) applied. ``make release-sources
RELEASE=1.2`` writes the sources of a named release (1.0, 1.1 or 1.2) to
``build/release_sources/1.2/`` for a chip integrator to read.

The bench run ``reset_window`` applies each reset alone and both together
at their minimum lengths across table writes, a register write and a
crossing read between clocks, and judges every case against the reset
table. On release 1.1's sources (``make bench-window-1.1``, run B1 on
commit ``8ace000``) it fails as Q3 says: 69 of 588 ``rst_n`` cases and 3
of 168 ``hresetn`` cases, BENCH FAIL with 117 errors; that failure stays
in as a listed miss of release 1.1 (``doc/verification.rst``). On release
1.2's sources it passes in Verilator (sign-off ``bench``, C4) and in the
four-state simulator (run P1): 768, 168 and 90 cases, none failed.

Against release 1.1
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.1 (C3)
     - Release 1.2 (C4)
   * - core reset after ``rst_n`` falls and after it rises
     - 5 and 5 ``clk`` cycles
     - 15 and 15 ``clk`` cycles; first crossing access 16 cycles after
       the core leaves reset
   * - a table write answered OKAY across a core reset
     - may be lost (Q3)
     - carried out; ``STATUS`` bit 1 reads 1 while it waits
   * - registers added by the ECO (``clk``, ``hclk``)
     - 7, 0
     - 14, 1
   * - cells added, removed, resized, moved (``frozen``)
     - 884, 422, 0, 0
     - 682, 263, 0, 0
   * - nets rerouted (``frozen``)
     - 4322
     - 17545 (the ECO's router was run on every signal net;
       ``runs/eco.rst``)
   * - scan chains 18 and 19 (``check-scan``)
     - 1011 and 199 flip-flops
     - 1025 and 200 flip-flops
   * - top setup and hold slack, slow and fast (sign-off ``slack``)
     - setup +0.039 ns slow; hold +0.143 ns fast
     - setup +0.104 ns slow; hold +0.139 ns fast
   * - abstract ``riverbed_cpc.lef``
     - antenna values of 49 pins differ from release 1.0's
     - antenna values of 648 pins differ from release 1.1's; pin shapes,
       layers and obstructions unchanged
   * - ports, pins, pin order, outline, placement of released cells
     - unchanged, but for 422 removed cells
     - unchanged, but for 263 removed cells

The worst setup path of the top is still the ``hresetn`` input to the
host-reset synchronizer, a ``set_max_delay`` bound; it gained 0.065 ns
when every net was routed again (``runs/eco.rst``). The worst hold at
fast, +0.139 ns, is a scan path inside the combiner
(``u_combiner.cal_set[411]`` to the scan input of
``u_combiner.phase_input[38]``), which the fix did not touch but whose
wires were routed again.

Targets
~~~~~~~

Every figure is from run C4 on commit ``fca9ff6`` unless the row names
another run.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Release 1.2 (C4)
     - Measured by
   * - core clock, slow 1.08 V 125 C, per level, ``func`` and ``shift``,
       slow and fast, 5% OCV
     - ``clk`` 8.47 ns, ``hclk`` 20 ns, shift 40 ns; 0.25 ns setup and
       0.05 ns hold uncertainty
     - met; partition setup +0.937 ns, hold +0.111 ns; top setup
       +0.104 ns, hold +0.139 ns
     - sign-off ``slack``
   * - the same, flat across both levels
     - as above
     - met; ``func`` setup +0.249 ns slow, hold +0.049 ns fast; ``shift``
       setup +0.249 ns slow, hold +0.049 ns fast
     - ``check-flat-timing``, ``check-fill-timing``
   * - outline
     - die at most 1,278,000 um2 (partition) and 6,617,000 um2 (top)
     - 1,277,885 um2 (1076.64 x 1186.92 um) and 6,616,754 um2
       (4376.16 x 1512.00 um)
     - sign-off ``goals``
   * - partition utilization
     - 53%
     - 52.7%
     - ``check-utilization``
   * - channels between partitions
     - at most 30 um
     - 19.68 to 20.16 um
     - ``check-utilization``
   * - clock insertion, every register and SRAM clock pin
     - at most 5.1 ns
     - 4.328 ns slow, 1.781 ns fast
     - ``check-clock-tree``, ``doc/latency.rst``
   * - clock skew, flat
     - at most 0.7 ns
     - 0.342 ns slow, 0.107 ns fast
     - ``check-clock-tree``
   * - clock edge at register clock pins, typical corner
     - at most 150 ps
     - 64.7 ps worst
     - sign-off ``clocks``
   * - hold cells per level
     - under 10% of cell area
     - 1.27% partition, 3.73% top
     - ``check-hold-cells``
   * - static IR drop per rail, both levels added, workload activity, worst
       corner
     - 3% (2.0% partition, 1.0% top)
     - VDD 0.220% partition (fast) + 0.680% top (slow) = 0.899%, VSS
       0.106% + 0.223% = 0.329%; sign-off ``ir`` passes at both levels
     - ``check-ir-drop``; sign-off ``ir`` at each level
   * - power on the workload, typical corner
     - none
     - 9.19 mW a partition, 60.69 mW the block
     - sign-off ``power``
   * - symbol completion
     - at most 800 cycles
     - 572 cycles
     - bench ``workload``, ``bench_symbol_cycles``
   * - cells per partition and at the top
     - 34,000 and 24,000 ceilings, 17,000 and 12,000 estimates
     - 18,352 and 12,335 synthesized; 21,896 and 22,784 placed
     - sign-off ``size`` and ``placement``; ``runs/synthesis.rst``
   * - mutants, all and control logic
     - 26 of 30 and 14 of 20
     - partition 29 and 18, top 30 and 20
     - sign-off ``mutants``
   * - scan chains
     - every chain shifts
     - 4 partition chains and 20 top chains, every flip-flop traced
       (3232 at the top)
     - ``check-scan``
   * - control outputs after reset, four-state
     - known in every cycle after both resets
     - 400 ``clk`` and 400 ``hclk`` cycles, every control output known
     - ``check-reset-state``
   * - every write answered OKAY carried out across a reset, every transfer
       made while the logic behind the slave is in reset answered ERROR
     - required
     - met: ``reset_window`` passes, 768 ``rst_n``, 168 ``hresetn`` and 90
       combined cases
     - bench ``reset_window``; ``make bench-1.3``
   * - density of every layer, each level and the assembled block,
       globally and in every 800 um window
     - the kit's density rules: 35% to 60% on Metal1 to Metal5, 25% to
       70% on TopMetal1 and TopMetal2, 35% to 55% on Activ, 15% on
       GatPoly, and 25% to 75% (Activ 65%) in each window
     - not met: Metal2 11.29%, Activ 30.65% on the block; not checked by
       sign-off
     - sign-off ``drc`` with density; ``doc/metal_density.rst``

Runs
~~~~

Release 1.2 is signed off by one ``make signoff`` run from a fresh clone of
commit ``fca9ff6`` with an empty build folder (C4), followed by ``make
release`` on the same build (R4). Both ran with 8 layout threads and
``signoff run -j 8``. As for C3, no sign-off lock lies beside the clone, so
``lock`` is not applicable in C4 and R4. A first clean-clone attempt, on
commit ``8ace000``, was stopped once its layouts and views were built,
since ``runs/signoff.csv`` had no rows of the fixed top for the ``record``
check; its build served run S5 (``runs/eco.rst``), which wrote them. C4
took 6719 s (112 minutes). The commits after ``fca9ff6`` change only
documents, run records and the tables and pictures that C4 generated.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Command
     - Wall time
     - Outcome
   * - C4
     - ``fca9ff6``
     - ``make signoff`` in a fresh clone, empty build folder
     - 6719 s
     - exit code 0; SIGNOFF PASS for ``antenna_quad`` (29 checks passed)
       and for the fixed top ``riverbed_cpc_fix`` (31 passed, ``frozen``,
       ``levels`` and ``record`` among them); ``frozen-table-check`` passes
       for both ECOs; own checks 7 of 7; generated tables and pictures
       written
   * - R4
     - ``fca9ff6``
     - ``make release`` on C4's build
     - 1197 s
     - exit code 0; SIGNOFF PASS at both levels with the release bars (29
       and 31 checks passed, ``frozen`` among the top's); the kit's extra
       DRC rules were not run, since a release of over 10,000 cells leaves
       them out (C4 ran them at the top). R4 ran while C4's last own check,
       the IR-drop check, was still running on the same build; neither
       writes what the other reads
   * - B1
     - ``8ace000``
     - ``make bench-window-1.1`` in the working tree, empty bench folder
     - 2077 s (Verilator build included)
     - BENCH FAIL, as review finding Q3 says: ``rst_n alone: 588 cases,
       69 failed``, ``hresetn alone: 168 cases, 3 failed``, ``both
       resets: 90 cases, 0 failed``; 117 errors
   * - P1
     - ``fca9ff6``
     - ``make bench-four-state`` in C4's clone after C4, of release 1.2's
       testbench (``BENCH_DESIGN=designs/riverbed_cpc_fix.json
       BENCH_INC=build/eco/fix_src/tb``) and of the partition's
       (``BENCH_DESIGN=designs/antenna_quad.json``)
     - 4.1 s and 2.9 s of simulation (8 s with compilation)
     - every run passed: the ten of release 1.2, ``reset_window`` among
       them (768, 168 and 90 cases, none failed; 68 table writes held
       over the reset, against 69 in Verilator; the cause of the difference
       was not traced), and the nine of the partition
   * - own checks on bad inputs
     - ``02503ef``
     - ``make own-checks-bad`` with the release's check settings
     - 46 s
     - every own check refused its bad input (7 of 7)

The commits after ``8ace000`` and ``02503ef`` up to ``fca9ff6`` change only
``tools/layout_change.mk`` and ``tools/layout_fix.mk`` (the patched copies'
constraints are no longer intermediate files that make deletes) and
``runs/signoff.csv``; neither changes what run B1 and the own checks on
bad inputs read. The same four-state runs on ``02503ef``, before C4, gave
the same verdicts and ``reset_window`` figures.

C4 rebuilt the chain 1.0, 1.1, 1.2 from committed files. SHA-256 of its
layouts:

.. list-table::
   :header-rows: 1

   * - Layout
     - ``final.gds``
     - ``final.def``
     - Against
   * - partition ``antenna_quad``
     - ``29edfaf8…``
     - ``e4975d0e…``
     - equal to release 1.0's run C2 and to C3
   * - release 1.0's top, start of release 1.1's ECO
     - ``d4abe508…``
     - ``1c897a3f…``
     - equal to C2 and C3
   * - release 1.1's changed top, start of release 1.2's ECO
     - ``afe0543e…``
     - ``afe1e3fe…``
     - DEF equal to C3's; C3's GDS digest was not recorded, and the GDS
       is written from that DEF by the same stage
   * - release 1.2's fixed top
     - ``9a55f27a…``
     - ``6f4dbbf6…``
     - equal to those of the stopped attempt that S5 judged, as are
       ``final.v`` (``9e41e567…``) and ``riverbed_cpc.lef``
       (``0c79313f…``)

Sign-off figures of C4
~~~~~~~~~~~~~~~~~~~~~~

::

    SIGNOFF PASS antenna_quad: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    figures: bench_symbol_cycles=572 synth_cells=18352 die_area_um2=1.2779e+06
      core_area_um2=1.2584e+06 cell_area_um2=4.1043e+05 wire_length_um=8.8601e+05
      power_mw=9.1882 period_ns=8.47 setup_slack_ns=0.93719 hold_slack_ns=0.1105
      timed_endpoints=15706 exceptions=4 excepted_endpoints=0

    SIGNOFF PASS riverbed_cpc_fix: 31 passed; not applicable: lock, rebuilt, faults
    figures: bench_symbol_cycles=572 synth_cells=12335 die_area_um2=6.6168e+06
      core_area_um2=6.5692e+06 cell_area_um2=3.8588e+05 wire_length_um=3.8313e+06
      power_mw=60.686 period_ns=8.47 setup_slack_ns=0.10443 hold_slack_ns=0.13911
      timed_endpoints=16756 exceptions=26 excepted_endpoints=1206 max_delays_ns=38

    frozen: cells_added=682 cells_removed=263 cells_resized=0 cells_moved=0
      nets_rerouted=17545; ports, pins, pin_order, outline, placement,
      clock_tree: 0 changes beyond frozen.except (263 removed cells, 15 added
      clock sinks)

    bench reset_window (release 1.2's sources):
      rst_n alone: 768 cases, 0 failed, 467 accesses refused, 69 table writes held over the reset
      hresetn alone: 168 cases, 0 failed, writes: 86 carried out, 26 dropped, 0 either
      both resets: 90 cases, 0 failed, writes: 14 not taken or dropped, 73 finished, 3 either

Slack of the fixed top per corner (sign-off ``slack``, ``func``; ``shift``
equal within 0.0001 ns): setup +0.104 ns slow, +1.143 ns typical, +1.726 ns
fast; hold +0.428 ns slow, +0.253 ns typical, +0.139 ns fast. The worst
setup path is ``hresetn`` to the host-reset synchronizer (a
``set_max_delay`` bound), the worst hold a scan path in the combiner. In
``drc`` (1070 s, with the kit's extra rules) and ``lvs`` the partition is
a black box that its own passing run covers. ``mutants`` caught 30 of 30
mutants and 20 of 20 of the control logic. ``rtl`` rests 20 of 11,188
compare points on random cycles. The other notes are those of C3.

Own checks of C4
~~~~~~~~~~~~~~~~

::

    own-checks: PASS check-scan          4 partition chains, 3763 flops; 20 top chains, 3232 flops
    own-checks: PASS check-reset-state   400 clk and 400 hclk cycles, every control output known
    own-checks: PASS check-flat-timing   func and shift: setup +0.249 ns slow, hold +0.049 ns fast
    own-checks: PASS check-clock-tree    clk insertion 4.328 / 1.781 ns, skew 0.342 / 0.107 ns
    own-checks: PASS check-utilization   partition 52.7 %, channels 19.68 to 20.16 um
    own-checks: PASS check-hold-cells    1.27 % partition, 3.73 % top
    own-checks: PASS check-ir-drop       VDD 0.220 % + 0.680 % = 0.899 %, VSS 0.106 % + 0.223 % = 0.329 %

The lines are shortened here. C4's ``make handoff-tables`` rewrote
``doc/latency.rst``, ``doc/port_budgets.rst``, ``doc/metal_density.rst``
and the pictures, and wrote the worst paths and exception reach copied
into ``runs/paths_release_1_2.rst``.

The IR-drop check took 2669 s of C4's 6719 s, most of it building the
activity run of the two netlists.

CI (``.ci/run`` with an empty HOME and ``CI=true``) on a fresh clone of
``fca9ff6`` passed all 7 steps in 560 s; its ``signoff-ci`` step ran the
design, bench, mutant, coverage and lock checks of both levels and of both
ECO tops, release 1.2's among them.


Release 1.1
-----------

Change
~~~~~~

Release 1.1 is commit ``1baf92e``. It adds the register ``QUEUE_LEVEL`` at
0x003C (the report backlog and its highest level, interface reference,
Queue level) as a scripted ECO on release 1.0's routed top; nothing else
changes for the chip (``doc/integration.rst``, Release 1.1 against release
1.0). ``make signoff`` rebuilds release 1.0's partition and top from
their unchanged sources and flow, applies ``eco/queue_level.patch`` to a
copy of the sources, and runs the change stages (``runs/eco.rst``) before
sign-off of ``antenna_quad`` and of the changed top,
``signoff/riverbed_cpc_eco.toml``, whose frozen table holds ports, pins,
pin order, outline, placement and the clock tree of release 1.0.

Against release 1.0
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure, sign-off of the top unless named
     - Release 1.0 (C2)
     - Release 1.1 (C3)
   * - cells added, removed, resized, moved (``frozen``)
     -
     - 884, 422, 0, 0
   * - nets rerouted (``frozen``)
     -
     - 4322
   * - ports, pins, pin order, outline, placement, clock tree (``frozen``)
     -
     - unchanged, but for the 422 removed cells and the 7 new clock sinks
   * - synthesized cells at the top (``size``)
     - 12,233
     - 12,333
   * - exceptions, excepted endpoints (``exceptions``)
     - 26, 1178
     - 26, 1206
   * - scan chain 18 (``check-scan``)
     - 1004 flip-flops
     - 1011 flip-flops

The worst setup slack of the top fell from +0.117 ns to +0.039 ns. The
worst path is now the ``hresetn`` input to the host-reset synchronizer
(a ``set_max_delay`` bound, +0.194 ns in release 1.0): the net from the
port's inverter to the synchronizer, which the change did not touch, was
routed again around the new wires, and its load rose from 287.7 to
311.5 fF. Flat over both levels, the worst setup rose from +0.230 ns to
+0.280 ns and the worst hold from +0.045 ns to +0.060 ns: release 1.0's
worst setup path (``u_config_engine.cfg_wdata[5]`` to partition 0) is
now +0.374 ns, its nets routed again, and the worst is the same
``hresetn`` bound; the worst hold is still the output port
``scan_out[17]``. No released cell was moved or resized. The paths
through the new logic are in ``runs/eco.rst``.

Runs
~~~~

Release 1.1 is signed off by one ``make signoff`` run from a fresh clone of
commit ``1baf92e`` with an empty build folder (C3), followed by ``make
release`` on the same build (R3). Both ran with 8 layout threads and
``signoff run -j 8``. The clone lies where no sign-off lock is beside it,
so ``lock`` is not applicable in C3 and R3; ``signoff lock`` run in the
working tree on the same locked files prints ``LOCK PASS``. C3 took 4537 s
(76 minutes). The commits after ``1baf92e`` change only documents, run
records, the tables that C3 generated and a report of the paths through the
change (``make change-paths``), none of which changes what ``make signoff``
builds or judges.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Command
     - Wall time
     - Outcome
   * - C3
     - ``1baf92e``
     - ``make signoff`` in a fresh clone, empty build folder
     - 4537 s
     - exit code 0; SIGNOFF PASS for ``antenna_quad`` (29 checks passed)
       and for the changed top ``riverbed_cpc_eco`` (31 passed, ``frozen``
       and ``record`` among them); ``frozen-table-check`` passes; own
       checks 7 of 7; generated tables and pictures written
   * - R3
     - ``1baf92e``
     - ``make release`` on C3's build
     - 1072 s
     - exit code 0; SIGNOFF PASS at both levels with the release bars (29
       and 31 checks passed); the kit's extra DRC rules were not run, since
       a release of over 10,000 cells leaves them out (C3 ran them at the
       top)

C3 rebuilt release 1.0's partition and top from their unchanged sources:
the partition's final GDS and DEF (``29edfaf8…``, ``e4975d0e…``) and the
start top's (``d4abe508…``, ``1c897a3f…``) carry the SHA-256 of release
1.0's run C2. The change stages then made a final DEF, netlist and GDS of
the changed top byte-identical to those of the working-build run E12 that
S2 judged (``runs/eco.rst``), and every sign-off figure equals S2's.

Sign-off figures of C3
~~~~~~~~~~~~~~~~~~~~~~

::

    SIGNOFF PASS antenna_quad: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    figures: bench_symbol_cycles=572 synth_cells=18352 die_area_um2=1.2779e+06
      core_area_um2=1.2584e+06 cell_area_um2=4.1043e+05 wire_length_um=8.8601e+05
      power_mw=9.1882 period_ns=8.47 setup_slack_ns=0.93719 hold_slack_ns=0.1105
      timed_endpoints=15706 exceptions=4 excepted_endpoints=0

    SIGNOFF PASS riverbed_cpc_eco: 31 passed; not applicable: lock, rebuilt, faults
    figures: bench_symbol_cycles=572 synth_cells=12333 die_area_um2=6.6168e+06
      core_area_um2=6.5692e+06 cell_area_um2=3.8054e+05 wire_length_um=3.8392e+06
      power_mw=59.863 period_ns=8.47 setup_slack_ns=0.038918 hold_slack_ns=0.14291
      timed_endpoints=16686 exceptions=26 excepted_endpoints=1206 max_delays_ns=38

    frozen: cells_added=884 cells_removed=422 cells_resized=0 cells_moved=0
      nets_rerouted=4322; ports, pins, pin_order, outline, placement,
      clock_tree: 0 changes beyond frozen.except (422 removed cells, 7 added
      clock sinks)

Notes of the changed top that release 1.0's top did not print: ``frozen``
(``placement: frozen.except allows 422 changes``, ``clock_tree:
frozen.except allows 7 changes``). ``rtl``'s count of compare points
resting on random cycles is 20 of 11,143 (20 of 11,122 in C2). The surviving mutant of the top's
draw is the request synchronizer's output never reset, as in release 1.0
(``runs/mutants.rst``). The other notes are those of C2, listed under
Release 1.0.

Own checks of C3
~~~~~~~~~~~~~~~~

::

    own-checks: PASS check-scan          4 partition chains, 3763 flops; 20 top chains, 3217 flops
    own-checks: PASS check-reset-state   400 clk and 400 hclk cycles, every control output known
    own-checks: PASS check-flat-timing   func and shift: setup +0.280 ns slow, hold +0.060 ns fast
    own-checks: PASS check-clock-tree    clk insertion 4.364 / 1.789 ns, skew 0.375 / 0.115 ns
    own-checks: PASS check-utilization   partition 52.7 %, channels 19.68 to 20.16 um
    own-checks: PASS check-hold-cells    1.27 % partition, 3.72 % top
    own-checks: PASS check-ir-drop       VDD 0.220 % + 0.659 % = 0.878 %, VSS 0.341 %

The lines are shortened here. C3's ``make handoff-tables`` rewrote
``doc/latency.rst``, ``doc/port_budgets.rst``, ``doc/metal_density.rst``
and the top's picture (the partition's picture came out byte-identical),
and wrote the worst paths and exception reach copied into
``runs/paths_release_1_1.rst``. ``make own-checks-bad`` and the bench in
the four-state simulator were not run in C3.

Release 1.0
-----------

Release 1.0 is signed off by one ``make signoff`` run from a fresh clone
with an empty build folder (C2), followed by ``make release`` on the same
build (R2), both on commit ``687e51e``. The same two steps on commit
``369a606`` (C1 and R1) came first, to find any step that differed from the
whole runs W9 and W12 in a working build folder. None did. Release 1.0
stays buildable from ``687e51e``. C2 built both levels from synthesis to GDS
and their views, ran the sign-off command on ``antenna_quad`` and then on
``riverbed_cpc``, every own check and the generated tables in 3290 s (55
minutes). The working-build runs before it are in ``runs/signoff.rst``.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Command
     - Wall time
     - Outcome
   * - C1
     - ``369a606``
     - ``make signoff`` in a fresh clone, 8 layout threads, ``-j 8``
     - 1816 s
     - SIGNOFF PASS at both levels (30 and 31 checks passed); own checks 7
       of 7 (flat timing then in ``func`` only, IR drop on default
       activity)
   * - R1
     - ``369a606``
     - ``signoff run --release`` at both levels on C1's build
     - 928 s
     - SIGNOFF PASS at both levels
   * - C2
     - ``687e51e``
     - ``make signoff`` in a fresh clone, 8 layout threads, ``-j 8``
     - 3290 s
     - SIGNOFF PASS at both levels (30 and 31 checks passed); own checks 7
       of 7; generated tables and pictures written
   * - R2
     - ``687e51e``
     - ``make release`` on C2's build
     - 888 s
     - SIGNOFF PASS at both levels with the release bars (30 and 31
       checks passed)

C2's time splits, by the times of its files, into 7 minutes of synthesis
and layout of both levels with their views and hand-over checks, 12 and 14
minutes of the partition's and the top's sign-off runs, 18 minutes of own
checks (15 of them in building the gate-level simulator for the IR check,
which compiles the flat netlist in one compiler process) and 5 minutes of
generated tables, the layer density most of it.

Reproducibility
~~~~~~~~~~~~~~~

The final DEF, netlist, GDS, LEF and Liberty views of both levels in C1 and
C2 are byte-identical to each other and to those of the working build that
W9 and W12 judged, which was laid out with 6 threads where C1 and C2 used
8. Every figure of the sign-off command is the same in W9, W12, C1 and C2,
and the ``record`` check passes against ``runs/signoff.csv``. The two
pictures that C2 drew are byte-identical to the committed ones, and the
worst-path tables equal those of ``runs/paths.rst``.

One step was redone needlessly on every ``make`` before C2: the partition's
ECO stage, which passes the routed layout on unchanged, copied it with the
routed stage's file time, so make found it older than its stamp. Commit
``e44a1f3`` gives the copy the time of the run; the layouts did not change.

Sign-off figures of C2
~~~~~~~~~~~~~~~~~~~~~~

::

    SIGNOFF PASS antenna_quad: 30 passed; not applicable: frozen, rebuilt, levels, faults
    figures: bench_symbol_cycles=572 synth_cells=18352 die_area_um2=1.2779e+06
      core_area_um2=1.2584e+06 cell_area_um2=4.1043e+05 wire_length_um=8.8601e+05
      power_mw=9.1882 period_ns=8.47 setup_slack_ns=0.93719 hold_slack_ns=0.1105
      timed_endpoints=15706 exceptions=4 excepted_endpoints=0

    SIGNOFF PASS riverbed_cpc: 31 passed; not applicable: frozen, rebuilt, faults
    figures: bench_symbol_cycles=572 synth_cells=12233 die_area_um2=6.6168e+06
      core_area_um2=6.5692e+06 cell_area_um2=3.7529e+05 wire_length_um=3.7469e+06
      power_mw=59.73 period_ns=8.47 setup_slack_ns=0.11661 hold_slack_ns=0.14414
      timed_endpoints=16644 exceptions=26 excepted_endpoints=1178 max_delays_ns=38

``goals`` passes at both levels (the outline's die area) and ``levels`` at
the top reads C2's own partition report. No ``[[fault]]`` or
``[[rebuilt]]`` entry is configured, so those checks are not applicable.

Notes printed by C2
~~~~~~~~~~~~~~~~~~~

Every note of both levels, grouped by check. Each says what the command
left out or estimated.

.. list-table::
   :header-rows: 1

   * - Check
     - Note
   * - ``size`` (top)
     - cells inside ``antenna_quad`` are not counted
   * - ``structure`` (top)
     - unread inputs that are listed: 1 (``ahb_trans[0]``)
   * - ``crossings``
     - mode ``shift`` only shifts scan chains, and was not searched; an
       input that the SDC times against a clock is taken as synchronous
       unless a ``[[crossing]]`` names it; (top) structure only: Gray
       coding, pulse widths and the data's stability are left to the bench
   * - ``equiv``, ``rtl``
     - compared only with ``scan_en`` = 0; outputs not compared:
       ``scan_out[0]`` to ``[3]`` (partition), ``[0]`` to ``[19]`` (top);
       not a full proof: 151 of 11,984 compare points of the partition
       (``u_filter.ki_high[10]`` and 150 more) and 20 of 11,122 of the top
       (``u_cross_aiding.term[0]`` and 19 more) rest on 20,000 random
       cycles
   * - ``corners``
     - ``IHP_rcx_patterns.rules`` is nominal only: max and min RC are its
       capacitance times 1.12 and 0.88
   * - ``slack`` (top)
     - timed by the project's Liberty views as given, not flat:
       ``antenna_quad``
   * - ``routing``
     - the router's checker skips some LEF58_ENCLOSURE rules of the LEF;
       nets with a non-default rule were held to the LEF's spacing, not to
       that rule's
   * - ``macros``
     - the SRAM type not placed at a level (256x32 in the partition, 512x32
       at the top) had its views not compared
   * - ``bench`` (partition)
     - tested through a level above, as ``riverbed_tb.dut.u_quad0`` to
       ``u_quad3``
   * - ``power``
     - activity comes from a run without cell delays, so glitch power is
       left out; (top) each ``antenna_quad`` counts with the 9.188 mW of its
       own run
   * - ``ir``
     - static, with ideal supplies: VDD and VSS over their 63 pin shapes
       each on TopMetal1 (partition), and over 112 and 114 pin shapes on
       TopMetal2 (top)
   * - ``mutants``
     - (partition) 12 set aside by rule, without proof, and redrawn, each
       changing only a RAM's idle pins, unused reads, order of words or scan
       mode; survivors 8 (``u_config.pending`` stuck at 0), 103 and 104
       (partition) and 23 (top), as in ``runs/mutants.rst``
   * - ``drc``, ``lvs``
     - black boxes, not checked inside: the kit's SRAMs, and at the top
       ``antenna_quad`` (passed in its own run of C2); density was not
       checked

R2 printed the same notes, and in addition that the kit's extra DRC rules
were not run, since a release of over 10,000 cells leaves them out. C2 ran
them at the top.

Own checks of C2
~~~~~~~~~~~~~~~~

::

    own-checks: PASS check-scan in 37 s
        scan_chains: PASS antenna_quad, 4 chains, 3763 of 3763 flops traced
        scan_shift: PASS antenna_quad (antenna_quad, 4 chains, 1005 cycles)
        scan_chains: PASS riverbed_cpc, 20 chains, 3210 of 3210 flops traced
        scan_shift: PASS riverbed_cpc (riverbed_cpc, 20 chains, 1068 cycles)
    own-checks: PASS check-reset-state in 0 s
        reset_state: PASS 400 clk and 400 hclk cycles after reset, every control output known
    own-checks: PASS check-flat-timing in 10 s
        flat_timing: PASS func slow setup (worst 0.230), hold (worst 0.237)
        flat_timing: PASS func fast setup (worst 1.884), hold (worst 0.045)
        flat_timing: PASS shift slow setup (worst 0.331), hold (worst 0.237)
        flat_timing: PASS shift fast setup (worst 1.884), hold (worst 0.045)
    own-checks: PASS check-clock-tree in 9 s
    own-checks: PASS check-utilization in 1 s
        utilization: PASS antenna_quad 52.7 % (cells 410426 um2, SRAMs 252620 um2, core 1258424 um2)
        utilization: PASS riverbed_cpc channels 19.68 um, 20.16 um, 20.16 um (at most 30.0 um)
    own-checks: PASS check-hold-cells in 1 s
        hold_cells: PASS antenna_quad 474 hold cells, 5193 of 410426 um2, 1.27 %
        hold_cells: PASS riverbed_cpc 1341 hold cells, 13980 of 375287 um2, 3.73 %
    own-checks: PASS check-ir-drop in 1014 s
        activity: PASS +test=workload +seed=1 on both routed netlists: FIGURE symbol_cycles 572 BENCH PASS
        ir_sum: PASS antenna_quad VDD 0.220 % at fast, VSS 0.107 % at slow (share 2.0 %)
        ir_sum: PASS riverbed_cpc VDD 0.660 % at slow, VSS 0.234 % at slow (share 1.0 %)
        ir_sum: PASS both levels together on the workload's activity VDD 0.880 %, VSS 0.341 % (limit 3.0 %)
    7 passed, 0 failed

The flat timing lines are shortened here (each also gives zero WNS and TNS
and the parasitics it read, extracted at each corner from both levels'
final layouts).

On C2's build, after R2, ``make own-checks-bad``, ``latency-table-bad``,
``port-budgets-bad`` and ``handoff-checks-bad`` each saw every check refuse
its bad input, and ``make bench-four-state`` passed all runs in the
four-state simulator (57 s together). The second case of
``port-budgets-bad`` failed there on the missing flat tables before it
reached the sign-off reader it was meant to test; commit ``234e537``
gives it good flat tables, and it then fails in the sign-off reader.

Static IR drop, before and after
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The IR check now annotates each level with the activity of the
``workload`` run's measured window (70 us), simulated on both routed
netlists, and uses each level's extracted parasitics at every corner.

.. list-table::
   :header-rows: 1

   * - Level
     - Default activity, typical (earlier check)
     - Workload, slow
     - Workload, typical
     - Workload, fast
   * - partition, VDD / VSS
     - 0.520% / 0.354%, 70.87 mW
     - 0.211% / 0.107%, 22.16 mW
     - 0.214% / 0.104%, 26.99 mW
     - 0.220% / 0.107%, 33.65 mW
   * - top, VDD / VSS
     - 0.428% / 0.233%, 320.50 mW
     - 0.660% / 0.234%, 113.21 mW
     - 0.596% / 0.214%, 137.10 mW
     - 0.537% / 0.195%, 169.30 mW
   * - sum of the worst corners, VDD / VSS
     - 0.947% / 0.587%
     - 0.880% / 0.341%
     -
     -

The top's power includes the four partition copies, each at the power of
its own activity (the copies differ by under 0.3%). 98.9% of the
partition's pins and 96.7% of the top's are annotated from the run; the
rest are pins of the ungated clock trees, which take the clock's activity.
Sign-off's ``ir`` check, on the whole run's average activity, reads
0.088% VDD at the partition and 0.142% at the top.

Generated tables
~~~~~~~~~~~~~~~~

C2's ``make handoff-tables`` wrote ``doc/latency.rst`` (every clock pin of
the partitions and SRAMs within 4.065 to 4.309 ns at slow),
``doc/port_budgets.rst`` (every port group with positive slack at its
budget in the partition's sign-off run and flat), ``doc/metal_density.rst``
and both pictures, and the tables of ``runs/paths.rst``, all committed
from that run.
