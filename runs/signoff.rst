Sign-off runs
=============

Every run of the sign-off command in this pass, partial ones and those that
did not end included. ``runs/signoff.csv`` holds the figures of the whole
runs made with ``--record``.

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
       routing trace and the deck checks after 1 h 40 min, when the session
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
commit, including those of the hand-over, carried the fault.
