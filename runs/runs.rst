Runs
====

Each run below decided something. The synthesis runs are recorded in Trial
synthesis, the placement runs in Placement runs, the layout runs in Clock
tree and routing runs, and the mutant runs in Mutant runs.
Slack is at the slow corner for setup and at the fast corner for hold, on
extracted wires once the layout is routed and on the global routes before
that. Overflow counts gcell edges over their real capacity, and DRC the
markers of the router's checker. Area is the standard-cell area without
fill and decap, at the last stage reached; the logs of T1 and T2 were
overwritten by the runs after them.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
   * - S1, trial synthesis, 12 derotator stages
     - both
     - netlist
     - +0.33 / +0.13 (estimate)
     -
     -
     -
     -
     - 580,511 / 381,333
   * - S2, 10 derotator stages
     - both
     - netlist
     - +0.33 / +0.01 (estimate)
     -
     -
     -
     -
     - 574,553 / 381,378
   * - P1, first placement
     - partition
     - placement
     - 0.000
     - 0.000
     -
     - 0.099 (placement)
     -
     - 395,601
   * - P2, first placement
     - top
     - placement
     - -4.754
     - -4.854
     -
     - 0.099 (placement)
     -
     - 323,996
   * - P3, scan bit 19 on hclk
     - top
     - placement
     - 0.000
     - 0.000
     -
     - 0.099 (placement)
     -
     - 326,182
   * - Q1, hold margin 0.1 ns
     - partition
     - GDS
     - 0.000
     - 0.000
     - +0.023
     - 0
     - 0
     - 416,437
   * - Q2, hold margin 0.15 ns
     - partition
     - GDS, sign-off (stopped by hand)
     - 0.000
     - 0.000
     - +0.066
     - 0
     - 0
     - 417,943
   * - Q3, port buffers
     - partition
     - GDS, views, sign-off (ended without a report)
     - 0.000
     - 0.000
     - +0.103
     - 0
     - 0
     - 417,651
   * - Q4, netlist with 10 derotator stages
     - partition
     - GDS, views, sign-off
     - 0.000
     - 0.000
     - +0.112
     - 0
     - 0
     - 410,426
   * - T1, density 0.6, adjustments 0.65 and 0.5
     - top
     - global route
     - -0.414
     - -1.007
     - +0.151
     - 0 (8,394 gcells over the adjusted capacity)
     -
     - not kept
   * - T2, density 0.5, adjustments 0.3 and 0.2
     - top
     - global route
     - -2.688
     - -4.412
     - +0.145
     - 0
     -
     - not kept
   * - T3, second repair round at global route
     - top
     - GDS
     - -0.389
     - -0.882
     - +0.049
     - 0
     - 0
     - 353,666
   * - T4, port buffers, 0.3 ns kept at global route
     - top
     - GDS
     - 0.000
     - 0.000
     - +0.141
     - 0
     - 0
     - 354,280
   * - T5, port buffers kept, ECO in rounds
     - top
     - GDS, views
     - 0.000
     - 0.000
     - +0.143
     - 0
     - 0
     - 357,094
   * - T6, rows in the north margin, three rounds at global route
     - top
     - GDS, views
     - 0.000
     - 0.000
     - +0.116
     - 0
     - 0
     - 356,176
   * - T7, diodes at every partition input
     - top
     - GDS, views
     - 0.000
     - 0.000
     - +0.079
     - 0
     - 0
     - 361,214
   * - T8, netlists with 10 derotator stages
     - top
     - GDS, views, sign-off (-0.041 ns setup there)
     - 0.000
     - 0.000
     - +0.145
     - 0
     - 0
     - 361,748
   * - T9, 60% of the slew limits kept in repair
     - top
     - GDS, views, sign-off (+0.127 ns setup there)
     - 0.000
     - 0.000
     - +0.146
     - 0
     - 0
     - 375,027
   * - T10, antenna repair margin 30% (not kept)
     - top
     - GDS, partial sign-off (antenna 223.57 against 200)
     - 0.000
     - 0.000
     - +0.146
     - 0
     - 0
     - 374,380
   * - T11, diodes put back on partition pin nets after each repair
     - top
     - GDS, views, partial sign-off (antenna passed; one SRAM output at
       64.05 fF against 64)
     - 0.000
     - 0.000
     - +0.137
     - 0
     - 0
     - not recorded (log overwritten by T12)
   * - T12, ECO stops only with no slew or load miss, 20% of each load
       limit kept
     - top
     - GDS, views, partial sign-off (antenna and timing group passed,
       setup +0.117 ns, hold +0.144 ns)
     - 0.000
     - 0.000
     - +0.148
     - 0
     - 0
     - 375,287
   * - L1, release 1.3 fill of 4 um squares cut to the free area
     - partition
     - filled GDS, sign-off ``drc`` with density and the extra rules
     - +0.937 (sign-off)
     - 0.000
     - +0.111
     - 0
     - 76,337 fill markers (``runs/fill.rst``)
     - 410,426
   * - L3, release 1.3 fill of rectangles from a tile grid (L2, whole
       tiles only, was short of density and not judged)
     - both
     - filled GDS and database, sign-off S6 of both levels
     - +0.242 (flat, with fill)
     - 0.000
     - +0.063 (flat, with fill)
     - 0
     - 0
     - 410,426 / 385,885

Q4 and T9 are the hand-over layouts at commit ``c8d7163``. Rebuilt from
a clean checkout, the partition's DEF and GDS are byte-identical to those of
commit ``84156e2``, on which the whole sign-off run of the partition was
started. The synthesis areas are the netlists' cell areas with their SRAMs
left out; the layout areas are the placed or routed standard cells.
