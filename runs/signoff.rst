Sign-off runs
=============

Every whole or partial run of the sign-off command towards release 1.0,
those that did not end included, with the commit of each.

.. list-table::
   :header-rows: 1

   * - Run
     - Level, commit
     - Checks
     - Outcome
   * - W1
     - partition, ``84156e2``
     - whole run
     - Passed design to macros; still in the gate-level simulations, the
       routing trace and the deck checks after 1 h 40 min, when the run was
       ended. No report.
   * - W2
     - top, ``c8d7163``
     - ``--only design, size, structure, timing, placement, macros, grid,
       antenna``
     - Antenna failed on one net (204.16 against 200); the rest passed
       (runs/routing.rst).
   * - W3
     - partition, ``7929ad7``
     - whole run, ``-j 8 --record``
     - Passed lock, design, size, structure, antenna, placement, grid,
       parasitics, corners, electrical, slack, crossings, constrained,
       clocks, exceptions, sdc, equiv, macros and bench. The gate-level
       simulations were built. Ended after 2 h by the kernel's out-of-memory
       killer, with the sign-off process at 26 GB while a probe of the same
       GDS ran beside it. No report.
   * - W4
     - top, ``851114c`` (layout T11)
     - ``--only antenna, timing``
     - Antenna passed; electrical failed on one SRAM output (64.05 fF
       against 64).
   * - W5
     - top, ``851114c`` (layout T12)
     - ``--only antenna, timing``
     - Passed: setup +0.117 ns, hold +0.144 ns.
   * - W6
     - top, ``851114c``
     - ``--only size, structure, equiv, rtl, crossings, placement, macros,
       grid, routing, power, ir, drc, lvs, gatesim``
     - Size, placement and structure passed; then 2 h 20 min in one
       process reading the GDS, and stopped by hand.
   * - W7
     - partition, ``c14abe8``
     - whole run, ``-j 8 --record``
     - SIGNOFF PASS in 10 minutes (28 checks passed).
   * - W8
     - top, ``c5dde66``
     - whole run, ``-j 12 --record``
     - SIGNOFF FAIL: every other check passed; ``gatesim`` failed all 16
       runs from two of three random starts and from all ones, at the
       partition RTL's recursion-bound assertion (``antenna_quad.sv:276``),
       which fired on the random start state. Fixed in ``8bb8493``.
   * - W9
     - partition, ``8bb8493``
     - whole run, ``-j 12 --record``
     - SIGNOFF PASS in 8.5 minutes (28 checks passed).
   * - W10
     - top, ``8bb8493``
     - whole run, ``-j 12 --record``, after W9 in the same build folder
     - SIGNOFF PASS in 6 minutes (30 checks passed, ``levels`` and
       ``goals`` among them).
   * - W11
     - top, ``cf24af4`` with the kit's extra DRC rules (a scratch copy of
       the configuration, not committed)
     - ``--only drc``
     - Passed in 623 s, extra rules included.
   * - W12
     - top, ``b53ce50`` (extra DRC rules on), after W9 in the same build
       folder
     - whole run, ``-j 12 --record``
     - SIGNOFF PASS in 12 minutes (30 checks passed).
   * - C1
     - both, ``369a606``
     - ``make signoff`` from a fresh clone: whole runs, ``-j 8``
     - SIGNOFF PASS at both levels (30 and 31 checks passed, ``goals``
       and ``record`` among them).
   * - R1
     - both, ``369a606``
     - ``--release`` on C1's build
     - SIGNOFF PASS at both levels.
   * - C2
     - both, ``687e51e``
     - ``make signoff`` from a fresh clone: whole runs, ``-j 8``
     - SIGNOFF PASS at both levels (30 and 31 checks passed).
   * - R2
     - both, ``687e51e``
     - ``make release`` on C2's build
     - SIGNOFF PASS at both levels.

Release 1.0 is signed off by C2 and R2, on commit ``687e51e``, whose
record, figures and notes are in ``runs/release.rst``. Before it, W9 and
W12 were the sign-off of the design: W9 of the partition at commit
``8bb8493`` and W12 of the top at ``b53ce50``, which changes only the top's
sign-off configuration. W9 and W10 are the sign-off of commit ``8bb8493``; ``runs/signoff.csv`` is
written by those two runs (``signoff run ... --record``), and W7 and W8 wrote
the same figures.

Excerpt of W9 and W10
---------------------

Verdicts, figures and every note, from the sign-off command's output::

    SIGNOFF PASS antenna_quad: 28 passed; not applicable: frozen, rebuilt,
      levels, goals, faults, record
    figures: bench_symbol_cycles=572 synth_cells=18352 die_area_um2=1.2779e+06
      core_area_um2=1.2584e+06 cell_area_um2=4.1043e+05 wire_length_um=8.8601e+05
      power_mw=9.1882 period_ns=8.47 setup_slack_ns=0.93719 hold_slack_ns=0.1105
      timed_endpoints=15706 exceptions=4 excepted_endpoints=0

    SIGNOFF PASS riverbed_cpc: 30 passed; not applicable: frozen, rebuilt,
      faults, record
    figures: bench_symbol_cycles=572 synth_cells=12233 die_area_um2=6.6168e+06
      core_area_um2=6.5692e+06 cell_area_um2=3.7529e+05 wire_length_um=3.7469e+06
      power_mw=59.73 period_ns=8.47 setup_slack_ns=0.11661 hold_slack_ns=0.14414
      timed_endpoints=16644 exceptions=26 excepted_endpoints=1178 max_delays_ns=38

Notes of both runs, which say what the command left out:

* drc: the SRAMs (and at the top the partition, judged in its own run) are
  black boxes; density was not checked; in W10 the top's extra rules were
  not run (``[decks] extra_rules = false`` then), and in W12 they were.
* lvs: the same black boxes.
* equiv and rtl: compared with ``scan_en`` = 0 and without the scan outputs;
  151 of 11,984 compare points of the partition and 20 of 11,122 of the top
  rest on 20,000 random cycles, not on a proof.
* power and ir: activity from a run without cell delays (no glitch power);
  static drop with ideal supplies at the pins on TopMetal1 (partition) and
  TopMetal2 (top).
* slack at the top: timed by the partition's Liberty views, not flat.
* crossings: structure only; Gray coding, pulse widths and data stability
  are left to the bench; mode ``shift`` was not searched.
* routing: the router's checker skips some LEF58_ENCLOSURE rules, and nets
  with a non-default rule were held to the LEF's spacing.
* corners: the kit's extraction rules are nominal only; maximum and minimum
  RC are its capacitance times 1.12 and 0.88.
* mutants: the same four survivors as in runs/mutants.rst (partition 8, 103
  and 104, top 23).

Why W3 and W6 did not end
-------------------------

Both spent hours flattening the GDS. A count of the partition's GDS by cell
and placement gave 770 million shapes once flattened, 361 million of them in
``RM_IHPSG13_1P_BITKIT_CELL_SUB``, which the three SRAMs place 98,304 times
in all but which stood 3.5 million times in the GDS. The layout tool's GDS
writer adds each cell to any earlier cell of the same name, and the SRAM
views share subcell names (155 names, 42 of them with other content, since
the 256x64 view comes from the flow platform and the others from the kit).
So each shared subcell held the shapes of all three views, and each level of
the array multiplied them. The cell files are now merged into one before the
GDS is written, a repeated cell of equal content left out and one of other
content renamed (commit ``c14abe8``); the partition's GDS then flattens to
12.3 million shapes, and its routed DEF is unchanged. Every GDS before that
commit, including those of layouts T9 and Q4, carried the fault.
