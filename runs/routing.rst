Clock tree and routing runs
===========================

Both levels were taken from placement to GDS through ``make layout-final``,
on eight threads, with setup repaired at the slow corner and hold at the
fast one (fast_1p32V_m40C) in the same session. Slack after routing is read
on extracted wires with the kit's nominal rules scaled by 1.12 at the slow
corner and by 0.88 at the fast one, which is the spread that sign-off puts
on them. Every stage saves its database, and a rerun starts from the first
stage whose inputs changed in content. The tools of each step are named in the
Tools document. The figures below are those of the netlists with 10
derotator stages; the runs that decided the flow were made on the earlier
netlists with 12, and each is listed in Layout runs.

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
of the ungated tree that has room for one more sink, leaves of its capture
registers counting at half their distance.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - clock buffers
     - 789, 570 of them at the leaves, 16 to 17 levels
   * - tree latency (slow, nominal wires)
     - 2.201 to 2.242 ns, skew 41 ps
   * - routed latency at the clock pins (slow, derates included)
     - 1.932 to 2.264 ns
   * - SRAM clock pins against the registers' mean, routed
     - +0.045 to +0.093 ns (slow), +0.008 to +0.029 ns (fast)
   * - insertion in the slow Liberty view, sharp edge
     - 2.03 ns (``min_clock_tree_path``) to 2.16 ns (``max_clock_tree_path``)
   * - hold buffers (tree and global route)
     - 447 cells, 4,821 um2, 1.2% of the cell area

The first run repaired hold with a margin of 0.1 ns. After routing, fast
hold fell to +0.023 ns, the worst end being a scan data pin
(``u_predictor.prefetch[26]/SCD``), so the margin was raised to 0.15 ns at
the tree and the global route. A routed repair in that run was taken back by
the tool (DPL-0002, a gap of two sites beside a decap cell), so the ECO stage
repairs in place on the extracted corners, in rounds, and routes only the
nets that changed.

The first sign-off of that layout failed ``electrical`` on 102 ports with no
buffer at their pins (``aid_in_term[0]`` and 101 more), since every port is
registered next to its pin. ``buffer_ports`` now puts a buffer on each
switching port before the tree, and ``electrical`` passes.

Routing
~~~~~~~

Signals use Metal2 to Metal5 with global-route adjustments of 0.65, 0.5,
0.15 and 0.15 on Metal2 to Metal5. The global route ends with 14 gcell
edges over the adjusted capacity, all with free tracks, so no overflow.
573 decap cells (20 pF) go in ahead of detailed routing, and fill cells
after it, without decap.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup slow (ns)
     - Hold slow (ns)
     - Hold fast (ns)
   * - clock tree (placement wires)
     - +0.491
     - +0.350
     - +0.150
   * - global route
     - +1.023
     - +0.368
     - +0.150
   * - routed and extracted
     - +0.850
     - +0.352
     - +0.112

Detailed routing takes 1.6 s and ends with no marker, no antenna violation
(20 nets took jumpers) and no wiring fault. The routed partition has
886,012 um of signal wire and 158,677 vias, a cell area of 410,426 um2 and a
utilization of 52.7%. Its views are written from the routed database, each
corner in a session of its own, with the extracted parasitics of that
corner and without the ``set_driving_cell`` lines.

Top
---

Clock tree
~~~~~~~~~~

The ``clk`` tree runs from the south-edge pin to the four partition clock
pins, the two SRAMs and the strip's registers. The tree builder balances
each partition pin by the insertion that the partition's Liberty view
gives, so the partition pins are reached at about 1.67 ns and the strip's
registers at about 3.9 ns. It has 929 buffers. The ``hclk`` tree has 98
buffers, a latency of 1.83 to 1.86 ns and 27 ps of skew.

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
plan, and flat setup and hold are met (worst hold +0.045 ns):

.. list-table::
   :header-rows: 1

   * - Corner
     - Clock pins
     - Earliest (ns)
     - Latest (ns)
     - Spread (ns)
   * - slow
     - 18,091
     - 3.797
     - 4.149
     - 0.352
   * - fast
     - 18,091
     - 1.593
     - 1.705
     - 0.112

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
the slow corner's 12% more capacitance. The global route aims at 0.3 ns in
hand, and the ECO stage repairs in rounds on the extracted corners.

Sign-off then read one of these broadcasts 0.15 ns slower than the flow did:

::

    setup/func/slow_1p08V_125C: -0.040697 ns (at least 0),
    u_config_engine.cfg_wdata[58]$_DFFE_PP0P_/Q to u_quad0/cfg_wdata[58]

Its four inverters (``inv_1`` and ``inv_2``) each drove 150 to 320 fF with
edges of 1.0 to 1.4 ns, where the two timers differ most. The repairs at
global route and in the ECO now keep 60% of every slew limit in hand, and
the ECO aims at 0.2 ns. That took 713 cells more and gave sign-off +0.127 ns.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup slow (ns)
     - Hold slow (ns)
     - Hold fast (ns)
   * - clock tree (placement wires)
     - +0.231
     - +0.361
     - +0.150
   * - global route, third round
     - +0.231
     - +0.443
     - +0.153
   * - routed and extracted
     - -0.298
     - +0.372
     - +0.122
   * - ECO, three rounds (713 cells)
     - +0.201
     - +0.433
     - +0.146
   * - sign-off
     - +0.127
     -
     - +0.144

Antenna protection of the partitions puts an ``sg13g2_antennanp`` beside
each partition input pin and beside each gate that a partition output
drives, 1,122 diodes in all. At first only pins within 40 um of a row got
one, which left out the 560 south pins that face the corridor outside the
register columns; those diodes now stand on the nearest rows below the
corridor, within 120 um. Detailed routing takes 121 s and ends with no
marker, no antenna violation (358 nets took jumpers) and no wiring fault.
The final top has 3,738,271 um of signal wire and 214,238 vias. Its own
cells take 375,027 um2, and the hold buffers 12,260 um2 (3.3%).

The GDS holds the partition's GDS in four places (two of them mirrored)
with the kit's cell and SRAM layouts. Up to commit ``c14abe8`` the SRAMs'
shared subcells were drawn once for each SRAM view that holds them, and
multiplied at each level of their arrays; runs/signoff.rst gives the cause
and the fix.

Open and unchecked
------------------

* The partitions' pins have no antenna values in their abstract, so the
  router judges the top's nets into them without the gates behind them.
  The kit's antenna deck, in a copy made at run time that counts no driver
  joined only on a higher metal (the copy is not part of the flow), found
  no marker in the top's GDS of commit ``c5dde66`` (the same routed layout
  as ``8bb8493``) in 11 minutes. Its log ends at the last rule, Ant.i, and
  its report lists every rule with no item.
* Metal fill was not added to either GDS.

Sign-off antenna check of the top
---------------------------------

A partial sign-off run of commit ``c8d7163`` (``--only design, size,
structure, timing, placement, macros, grid, antenna``) passed every group
but ``antenna``, which found one net over its limit::

    fail nets: 1 nets break an antenna rule: net11979 on Metal4 at
    u_quad3/cfg_wdata[13] (ratio 204.16, at most 200.00)

The report shows the Metal4 run attached to the partition pin charged with
no diode, while the same net reaches the top's diode beside the pin only on
Metal5 (required ratio 14136 there). The partition's abstract gives the pin
its gate area (0.1092 um2) only on Metal5, since the partition's own route
climbs to Metal5 before it reaches the port buffer, so nothing protects the
Metal4 wire until Metal5 is drawn. A second
run, T10, raised the repair margin from 10% to 30%; the router then found
126 violations at global route, inserted 2 diodes, and the same net came out
at 223.57, so the change was not kept. The fix is to join the top's diode
below Metal4 next to the pin, or to keep the partition's pin route under
Metal5.

The net in T9 had no diode at all: its pins were the repair buffer
``load_slew13030``, ``u_quad3/cfg_wdata[13]`` and ``rebuffer1171``. The
diode put beside the pin before global routing had stayed on the driver's
side of the buffer that repair inserted, and 55 of the 696 partition input
nets had lost theirs in the same way. The flow's own ``check_antennas``
gives the net no Metal4 figure at the partition pin (it charges the pin only
on Metal5, where the abstract puts its gate area) and so passed it, while
sign-off's reads 204.16 on Metal4; both were run on the same DEF.

In T11 each repair round at global route and in the ECO puts a diode beside
every partition pin whose net has none (79 and 1 at global route, 66 in the
ECO of T12). The antenna check passed, but the reroute of the first ECO
round left ``u_report_queue.u_fifo.u_macro/A_DOUT[6]`` at 64.05 fF against
its limit of 64 fF, and the second round was skipped because timing was met.
In T12 the ECO also goes on while any pin is over a slew or capacitance
limit on the extracted wires, and every repair keeps 20% of each
capacitance limit in hand. Sign-off's antenna check and timing group then
pass (``--only antenna,timing`` on commit ``851114c``).

.. list-table::
   :header-rows: 1

   * - Run
     - Repair margin
     - Antenna (worst net)
     - Setup / hold in sign-off (ns)
   * - T9
     - 10%
     - 204.16
     - +0.127 / +0.144
   * - T10
     - 30%
     - 223.57
     - +0.139 / +0.146
   * - T11
     - 10%, diodes put back
     - passed
     - +0.129 / +0.139 (capacitance 64.05 fF against 64)
   * - T12
     - 10%, diodes put back, load repair in the ECO
     - passed
     - +0.117 / +0.144
