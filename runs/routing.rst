Clock tree and routing runs
===========================

Both levels were taken from placement to GDS through ``make layout-final``,
on eight threads, with setup repaired at the slow corner and hold at the
fast one (fast_1p32V_m40C) in the same session. Slack after routing is read
on extracted wires with the kit's nominal rules scaled by 1.12 at the slow
corner and by 0.88 at the fast one, which is the spread that sign-off puts
on them. Every stage saves its database, and a rerun starts from the first
stage whose inputs changed in content. The tools of each step are named in
``tools/README.rst``.

Partition
---------

Clock tree
~~~~~~~~~~

The tree is built from the ``clk`` pin with ``sg13g2_buf_4`` to
``sg13g2_buf_16``, leaf clusters of at most 8 sinks within 60 um, at most
160 um between tree cells and a skew bound of 150 ps. The clock gate of the
datapath stays as synthesized. The three SRAM clock pins are taken off the
clock before the tree is built, since the tree builder would otherwise put
them on a macro tree of their own, and each is hung on the nearest leaf net
of the ungated tree that has room for a ninth sink, leaves of its capture
registers counting at half their distance.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - clock buffers
     - 855, 604 of them at the leaves, 18 to 19 levels
   * - tree latency (slow, nominal wires)
     - 2.498 to 2.532 ns, skew 34 ps
   * - routed latency at the clock pins (slow, derates included)
     - 2.218 to 2.553 ns
   * - SRAM clock pins against the registers' mean, routed
     - +0.018 to +0.056 ns (slow), -0.001 to +0.013 ns (fast)
   * - hold buffers (tree and global route stages)
     - 468 cells, 5,044 um2, 1.2% of the cell area

The first run repaired hold with a margin of 0.1 ns. After routing, fast
hold fell to +0.023 ns, the worst end being a scan data pin
(``u_predictor.prefetch[26]/SCD``), so the margin was raised to 0.15 ns at
the tree and the global route. Routed fast hold is now +0.103 ns. A routed
repair in that first run was taken back by the tool (DPL-0002, a gap of two
sites beside a decap cell), so the ECO stage now repairs in place on the
extracted corners and routes only the nets that changed.

The first sign-off of that layout failed ``electrical`` on 102 ports with no
buffer at their pins (``aid_in_term[0]`` and 101 more), since every port is
registered next to its pin. ``buffer_ports`` now puts a buffer on each
switching port before the tree (172 inputs, 108 outputs), and
``electrical`` passes.

Routing
~~~~~~~

Signals use Metal2 to Metal5 with global-route adjustments of 0.65, 0.5,
0.15 and 0.15 on Metal2 to Metal5. The global route ends with 4 gcell
edges over the adjusted capacity, all with free tracks, so no overflow.
587 decap cells (20 pF) go in ahead of detailed routing, and fill cells
after it, without decap.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup slow (ns)
     - Hold slow (ns)
     - Hold fast (ns)
   * - clock tree (placement wires)
     - +0.492
     - +0.357
     - +0.150
   * - global route
     - +0.831
     - +0.338
     - +0.150
   * - routed and extracted
     - +0.730
     - +0.303
     - +0.103

Detailed routing ends with no marker, no antenna violation (25 nets took
jumpers) and no wiring fault, in 1.2 s. The routed partition has 899,683 um
of signal wire and 161,458 vias, a cell area of 417,651 um2 and a
utilization of 53.3%. Its views are written from the routed database, each
corner in a session of its own, with the extracted parasitics of that
corner and without the ``set_driving_cell`` lines. The slow Liberty view gives a
clock insertion of 2.34 to 2.43 ns (``min_clock_tree_path`` and
``max_clock_tree_path``) at a sharp clock edge.

Top
---

Clock tree
~~~~~~~~~~

The ``clk`` tree runs from the south-edge pin to the four partition clock
pins, the two SRAMs and the strip's registers. The tree builder balances
each partition pin by the insertion that the partition's Liberty view
gives, so the partition pins are reached at about 1.44 ns and the strip's
registers at about 3.9 ns. It has 911 buffers. The ``hclk`` tree has 92
buffers, a latency of 1.77 ns and 15 ps of skew.

Every switching port gets a buffer before the tree. The 136 sample ports
lie on the north edge, 20 um above the partitions, where the halo of the
partitions had cut every row, so their buffers would have been carried into
the strip. Five rows are now laid in the north margin for them. They take
their rails with the grid, are removed for placement so that no other cell
goes there, and come back for the port buffers. The first stage of the host
reset synchronizer takes ``hresetn`` from that port's buffer: behind the
reset tree of the AHB slave it missed its 12 ns bound by 1.33 ns.

Read flat over both levels (``make flat-timing``, both netlists and all five
SPEF files), every register and SRAM clock pin lies within the bounds of the
plan, and flat setup and hold are met (worst hold +0.103 ns):

.. list-table::
   :header-rows: 1

   * - Corner
     - Clock pins
     - Earliest (ns)
     - Latest (ns)
     - Spread (ns)
   * - slow
     - 18,195
     - 3.832
     - 4.084
     - 0.252
   * - fast
     - 18,195
     - 1.610
     - 1.686
     - 0.076

Routing
~~~~~~~

Signals use Metal2 to TopMetal1. With the partition's adjustments
(0.65 and 0.5 on Metal2 and Metal3) and a placement density of 0.6, the
first global route of the top found 8,394 gcells over their adjusted
capacity, 7,105 of them horizontal, spread over the strip between
x = 1,100 and 3,100 um, and the router warned that the die was unlikely to
close (198% near (2909, 29) um). The strip carries the snapshot buses and
the partitions' configuration and phase buses along its length on only two
horizontal layers, and the router here needs little time, so the
adjustments were lowered to 0.3, 0.2 and 0.1 and the density to 0.5. The
global route then ends with no overflow.

The incremental reroute after repair at global route led some nets round
the crowded places, which left a setup miss of 2.69 ns on weak drivers of
long wires (an ``xor2_1`` took 3.7 ns). Up to three more repair rounds now
follow the antenna repair, each timed on its own reroute. After routing,
the configuration broadcast to ``u_quad0`` and the read-data mux from the
four partitions (``u_config_engine.read_data[0]``) lost up to 0.75 ns
against the global route, because their wires of over 2 mm are read with
the slow corner's 12% more capacitance. The global route now aims at
0.3 ns in hand, and the ECO stage repairs in rounds on the extracted
corners until 0.05 ns is left.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup slow (ns)
     - Hold slow (ns)
     - Hold fast (ns)
   * - clock tree (placement wires)
     - +0.255
     - +0.254
     - +0.150
   * - global route, first round
     - -1.839
     - +0.388
     - +0.151
   * - global route, third round
     - -0.439
     - +0.388
     - +0.151
   * - routed and extracted
     - -0.578
     - +0.342
     - +0.065
   * - ECO, one round (120 cells)
     - +0.069
     - +0.438
     - +0.079

Antenna protection of the partitions puts an ``sg13g2_antennanp`` beside
each partition input pin and beside each gate that a partition output
drives, 1,122 diodes in all. At first only pins within 40 um of a row got
one, which left out the 560 south pins that face the corridor outside the
register columns; those diodes now stand on the nearest rows below the
corridor, within 120 um. The added load took the global route from
+0.186 ns to -0.439 ns after its three rounds, which the ECO recovered.
Detailed routing takes 83 s and ends with no marker, no antenna violation
(322 nets took jumpers) and no wiring fault, with 3,617,447 um of signal
wire and 197,877 vias. The top's own cells take 361,214 um2 and the hold
buffers 9,348 um2 (2.6%).

The GDS holds the partition's GDS in four places (two of them mirrored)
with the kit's cell and SRAM layouts.

Open and unchecked
------------------

* The partitions' pins have no antenna values in their abstract, so the
  router judges the top's nets into them without the gates behind them.
  The kit's antenna deck, in a copy that counts no driver joined only on a
  higher metal, found no marker in the top's GDS (16 minutes). The copy is
  made at run time from the kit's deck and is not part of the flow.
* Metal fill was not added to either GDS.
