Integration notes
=================

Riverbed-CPC is delivered as one hard block, ``riverbed_cpc``, that holds
four placed copies of the partition ``antenna_quad`` and the strip of shared
logic, with all 14 SRAMs inside. The chip sees only the top's ports, which
are specified in the interface document. This document gives what chip
integration needs beyond them.

Views
-----

``make views`` writes the hand-off views of release 1.3 and ``make
power-views`` those of release 1.6 from the committed sources; neither is
kept in the repository. The views of release 1.6 are the filled GDS, DEF
and parasitics under ``build/power/layout/riverbed_cpc_fill/``, and the
abstract, timing views, netlist and constraints under
``build/power/layout/riverbed_cpc_order/``, the changed top, with the same
checks as in the table below. In that build
``build/power/layout/riverbed_cpc_access/`` holds release 1.5's top, the
start of the change, and ``build/power/layout/riverbed_cpc/`` release 1.4's,
the start of release 1.5's. The timing views of release 1.6 are written
from the filled parasitics, each corner in a session of its own, and the
top's sign-off reads the partition's views written the same way. Release
1.5's views are those of run C11 of commit ``af741c2``, and release 1.4's
those of run C8 of commit ``2d77a78``, where ``make power-views`` wrote
them under ``build/power/layout/riverbed_cpc_access/`` and
``build/power/layout/riverbed_cpc/``. The filled GDS is
written without dates, so two builds of one commit give the same bytes.
The views of release 1.3 are the filled GDS, DEF and parasitics under
``build/layout/riverbed_cpc_fill/``, with the abstract, timing views,
netlist and constraints of release 1.2, which fill does not change. The
views of release 1.2 are those that ``make views`` wrote in the
clean-checkout run C4 of commit ``fca9ff6`` (``runs/release.rst``), from
the fixed top in ``build/layout/riverbed_cpc_fix/``. Release 1.1's views
were written in run C3 of commit ``1baf92e`` under
``build/layout/riverbed_cpc_eco/``, and release 1.0's in run C2 of commit
``687e51e`` under ``build/layout/riverbed_cpc/``.

.. list-table::
   :header-rows: 1

   * - View
     - File under ``build/layout/riverbed_cpc_fix/`` (release 1.2)
     - Checked by
   * - assembled GDS, top cell ``riverbed_cpc`` with the four partitions
       and every SRAM
     - ``final.gds``
     - ``gds_readback.rpt``: one top cell, bounding box equal to the die,
       cell count, four ``antenna_quad`` and 14 SRAM instances, every cell
       of the DEF drawn
   * - abstract
     - ``riverbed_cpc.lef``
     - ``lef_check.rpt``: outline, every port a pin on its edge,
       supply pins on TopMetal2, obstructions over the outline
   * - timing views at slow, typical and fast
     - ``riverbed_cpc_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - each written in a session of its own for its corner
   * - netlist
     - ``final.v``
     - sign-off ``equiv`` and ``rtl``
   * - parasitics
     - ``final_slow.spef``, ``_typ.spef``, ``_fast.spef``
     - layout flow's extraction
   * - constraints as the chip reads them
     - ``riverbed_cpc.func.sdc``, ``riverbed_cpc.shift.sdc``
     - ``sdc_readback.rpt``: read once on the routed netlist with no
       message

The timing views are written from the routed layout and its extracted
parasitics, with constraints that leave out the ports' driving cells, so
that no arc carries a driver of the slow library. The handed-over SDC is
the top's own SDC with the reference register of each clock's port budgets
written out by name (in release 1.2 ``u_combiner.psi[60]`` for ``clk``
and ``u_ahb_slave.read_holding[0]`` for ``hclk``, the registers nearest the
mean clock arrival at all three corners). It keeps every crossing exception
with its reason.

The partition's own views (GDS, LEF, Liberty, netlist, parasitics) lie
under ``build/layout/antenna_quad/``. The chip does not need them.

Release 1.6 against release 1.5
-------------------------------

Release 1.6 changes the order of a table access and the next symbol's start
(interface reference, Crossing and ordering) and nothing else that the chip
sees. Ports, pins, pin order and outline are release 1.5's, which kept
release 1.4's (sign-off ``frozen`` against release 1.5's routed top), and
the partition is unchanged. The top's LEF, timing views, netlist,
parasitics and handed-over SDC are new files. The SDC adds two crossing
exceptions of the same kind as the request and acknowledge synchronizers:
a maximum delay of 8 ns and no hold check into the first stages of
``u_ahb_crossing.u_hold_sync`` (from ``hclk``) and
``u_ahb_crossing.u_window_sync`` (from ``clk``).

.. list-table::
   :header-rows: 1

   * - What the chip sees
     - Release 1.5
     - Release 1.6
   * - workload power, typical corner
     - 39.10 mW
     - 39.11 mW
   * - clock insertion at the latest register or SRAM pin, slow and fast
     - 4.963 and 2.016 ns
     - 4.967 and 2.017 ns
   * - flat setup slow and hold fast, on the filled parasitics
     - +0.096 and +0.032 ns
     - +0.220 and +0.032 ns
   * - top setup at sign-off, slow corner
     - +0.159 ns
     - +0.011 ns

Release 1.4 against release 1.3
-------------------------------

Release 1.4 gates the clocks of registers that hold and is implemented
again at both levels, so every cell, wire and net of the block is new. The
abstract that the chip holds does not change: ports, pins, pin order and
outline equal release 1.0's floorplans, which releases 1.1 to 1.3 kept
(sign-off ``frozen`` at both levels). The LEF, the timing views, the
netlist, the parasitics and the handed-over SDC are new files. The
handed-over SDC now counts ``clk`` from ``u_combiner.phase_input[31]`` and
``hclk`` from ``u_ahb_slave.pending_address[5]``, the registers nearest the
mean arrival of the new trees; its constraints are release 1.3's.

.. list-table::
   :header-rows: 1

   * - What the chip sees
     - Release 1.3
     - Release 1.4
   * - workload power, typical corner
     - 60.69 mW
     - 39.00 mW
   * - clock insertion at the latest register or SRAM pin, slow and fast
     - 4.328 and 1.781 ns
     - 4.959 and 2.013 ns
   * - flat setup slow and hold fast, on the filled parasitics
     - +0.242 and +0.063 ns
     - +0.205 and +0.031 ns
   * - ``test_mode``
     - holds the window and snapshot gates open
     - holds every gate open; it must be high for scan shift, as before

The clock now reaches the latest pin 0.63 ns later, so a chip that
balances its own registers against the block's clock port must take the
new timing views, not release 1.3's.

Release 1.3 against release 1.2
-------------------------------

Release 1.3 adds fill to both levels and changes nothing else that the
chip sees. The GDS of each level carries Activ and metal fill, the DEF of
each level's fill stage holds the metal fill as fill shapes, and the SPEF
is extracted with it. Ports, pins, pin order, outline, cells, wires, vias
and the clock trees are release 1.2's, and the partition's are release
1.0's (sign-off ``frozen`` at both levels: 0 cells added, removed, resized
or moved, and no net's wiring changed). The abstract, the timing views,
the netlist and the handed-over SDC are release 1.2's files, unchanged.
Flat timing on the filled parasitics loses 0.007 ns of setup slack on the
``hresetn`` path and keeps hold at +0.063 ns at the fast corner (section
Metal fill).

Release 1.2 against release 1.1
-------------------------------

Release 1.2 fixes review finding Q3, a posted write answered OKAY and lost
across a core reset, by a second ECO on release 1.1's routed top
(specification, Release 1.2 change). For the chip:

* Reset latency: the core resets 15 ``clk`` cycles after ``rst_n`` falls
  and leaves reset 15 cycles after it rises (5 and 5 before). ``STATUS``
  bit 0 now reads 1 before the core resets, within six ``hclk`` cycles,
  and the first crossing access after a core reset starts 16 cycles after
  the core leaves reset. The minimum low times are unchanged.
* Register behaviour: a table write answered OKAY is carried out across a
  core reset, once the core leaves reset if it was still waiting, with
  ``STATUS`` bit 1 at 1 meanwhile. A host reset withdraws a request that
  the ``clk`` side has not taken, as before. The interface reference,
  Resets, gives every case.
* Ports, pins, pin order and outline are those of release 1.1: the sign-off
  ``frozen`` check compares them with release 1.1's layout and finds no
  change. Every signal net of the top was routed again, so the abstract
  ``riverbed_cpc.lef`` differs from release 1.1's in the antenna values
  of 648 pins alone; pin shapes, layers and obstructions are unchanged. A
  chip antenna check should read the new abstract.
* Scan: the 14 new ``clk`` flip-flops are in the strip's chain 18, now 1025
  flip-flops long, and the new ``hclk`` flip-flop in chain 19, now 200.
* Timing views: rewritten from the fixed layout, each corner in a session
  of its own; the latency table and port-budget slacks are regenerated.
* Power: 60.69 mW on the workload (sign-off ``power``, run C4), against
  59.86 mW in release 1.1; the four partitions count 9.19 mW each in both.
* Static IR drop: 0.899% on VDD and 0.329% on VSS, both levels added
  (``check-ir-drop``, run C4), against 0.878% and 0.341%.
* The partition ``antenna_quad`` is unchanged: its GDS and DEF are
  byte-identical to release 1.0's.

Release 1.1 against release 1.0
-------------------------------

Release 1.1 adds the register ``QUEUE_LEVEL`` at 0x003C (interface
reference, Queue level and Register map), by an ECO on release 1.0's
routed top. For the chip:

* Register map: 0x003C, which release 1.0 answered with ERROR as an
  unmapped address, is now ``QUEUE_LEVEL``. Bits [6:0] read the report
  backlog, bits [22:16] its highest level since the core reset or the last
  write to the register, and a write of any value restarts the highest
  level. No other register changes.
* Ports, pins, pin order and outline are those of release 1.0: the
  sign-off ``frozen`` check of run C3 compares them with the start layout
  and finds no change. The abstract ``riverbed_cpc.lef`` is identical to
  release 1.0's but for the antenna values (``ANTENNAPARTIALMETALAREA``,
  ``ANTENNAPARTIALMETALSIDEAREA``, ``ANTENNAMAXAREACAR`` and their side
  forms) of 49 pins, mostly AHB inputs, whose nets inside the block were
  routed again; a chip antenna check should read the new abstract.
* Scan: the seven new flip-flops are in the strip's chain 18
  (``scan_in[18]`` to ``scan_out[18]``), now 1011 flip-flops long; the
  test table below gives every chain.
* Timing views: rewritten from the changed layout, each corner in a session
  of its own. The clock latencies of the table below moved by at most
  0.046 ns, at the calibration SRAM's clock pin: its leaf net is
  untouched, but the net above it (``clknet_28_10__f_clk``), which the
  change did not touch either, was routed again by the router around the
  new wires. The port-budget slacks are
  regenerated in ``doc/port_budgets.rst``.
* Power: 59.86 mW on the workload (sign-off ``power``, run C3), against
  59.73 mW.
* The partition ``antenna_quad`` is unchanged: its GDS and DEF are
  byte-identical to release 1.0's.

Outline and pins
----------------

The die is 4376.16 x 1512.00 um, with the four partitions along the north
edge and the shared strip along the south. The sample ports of partition p
lie on the north edge above ``u_quad<p>``. The snapshot input bus is spread
over the west edge of the strip and the output bus over its east edge. The
report, AHB, clock, reset and test ports lie on the south edge, with
``clk`` at its centre. All 852 signal pins are on Metal3 or Metal4. The
abstract obstructs Metal1 to TopMetal2 over the whole outline, so no chip
wire may cross the block.

Power
-----

The block's supply pins are its TopMetal2 straps, which run east to west
across the whole die, 5 um wide, VSS at y = 11.28 um and VDD at
y = 31.28 um, repeated every 40 um (38 VSS and 37 VDD straps, and a
2.5 um VDD strap along the north edge). Every strap ends on the west and
the east edges. A chip grid joins them from a pad or bump layer above, or
by its own TopMetal2 straps that continue the block's at the west and east
edges. Inside the block the TopMetal2 straps join the partitions'
TopMetal1 pins and the strip's TopMetal1 straps down to its Metal1 rails.

The static drop limit is 3% of the supply per rail. Inside the block it is
shared as 2.0% for a partition and 1.0% for the top, since the two drops
add. Fed along all of its TopMetal2 straps, on the activity of the
workload's measured window and at the worst corner, the block drops 0.899%
on VDD (0.220% in a partition and 0.680% at the top) and 0.329% on VSS
(``make check-ir-drop``, release 1.2 run C4; 0.878% and 0.341% in release
1.1's run C3). The chip may therefore add up to
2.1% on VDD and 2.6% on VSS at the straps. Feeding the straps only at their
ends adds the drop along 4.4 mm of TopMetal2, which the block's checks do
not measure.

Clocks and resets
-----------------

``clk`` (118 MHz) and ``hclk`` (50 MHz) are asynchronous to each other.
Each enters at its south-edge pin and drives the block's own trees. The
chip's clock tree should treat each pin as one sink with the insertion that
the block presents, which the timing views carry and which the latency
table below gives per corner: about 4.1 ns at slow and 1.7 ns at fast on
``clk``, and 2.0 ns and 0.8 ns on ``hclk``.

.. include:: latency.rst

``rst_n`` may be asserted at any time, independently of ``clk``, and is
synchronized inside the block on assertion and release; the core's
registers reset 15 ``clk`` cycles after it changes. ``hresetn`` is
asserted at any time and released synchronously to ``hclk``, as AHB
requires; its release is timed as an input against ``hclk``.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
   * - ``rst_n``
     - 16 ``clk`` cycles, with ``clk`` and ``hclk`` running
   * - ``hresetn``
     - 4 ``hclk`` cycles, with ``clk`` and ``hclk`` running

Both resets may be asserted together, in any order and overlap. In
operation ``test_mode`` and ``scan_en`` are held at 0.

Test
----

Scan shifts at 25 MHz on both clocks with ``test_mode`` and ``scan_en``
held at 1, which opens every clock gate and takes both resets straight from
their ports. There are 20 chains, each on its own clock.

.. list-table::
   :header-rows: 1

   * - Ports
     - Chain
     - Clock
     - Length (flip-flops)
   * - ``scan_in[4p]``, ``scan_out[4p]``
     - chain 0 of partition p (``u_quad<p>``)
     - ``clk``
     - 940
   * - ``scan_in[4p+k]``, ``scan_out[4p+k]``, k = 1 to 3
     - chain k of partition p
     - ``clk``
     - 941
   * - ``scan_in[16]``, ``scan_out[16]``
     - strip
     - ``clk``
     - 1003
   * - ``scan_in[17]``, ``scan_out[17]``
     - strip
     - ``clk``
     - 1004
   * - ``scan_in[18]``, ``scan_out[18]``
     - strip
     - ``clk``
     - 1025 (1004 in release 1.0; the seven ``QUEUE_LEVEL`` high-water
       flops of release 1.1 and the 14 reset-fix flops of release 1.2 are
       stitched into it)
   * - ``scan_in[19]``, ``scan_out[19]``
     - strip
     - ``hclk``
     - 200 (199 before release 1.2)

The lengths are traced from the routed netlists by ``make check-scan``,
which also shifts a pattern through every chain. No chain inverts. The
SRAMs are not on any chain, and their BIST ports are tied off inside their
wrappers.

Snapshot bus
------------

``snap_out_valid`` and ``snap_out_data`` repeat ``snap_in_valid`` and
``snap_in_data`` three ``clk`` cycles later, through three register stages
placed in columns across the strip. The bus enters on the west edge and
leaves on the east edge, so that the chip can chain neighbouring blocks.
Both sides are timed against ``clk`` with the port budgets of the
handed-over SDC. A core reset clears the three valid stages.

Metal fill
----------

The block is filled. Both levels carry Activ fill and metal fill on
Metal1 to TopMetal2, on the kit's filler datatype (22), drawn in the top
cell of each level: the partition fills its own outline and TopMetal2 in
the lanes between the top's straps, and the top fills the strip, the
channels and the margins (specification, Release 1.3 change). Every layer
of each level and of the assembled block meets the kit's density rules,
globally and in every 800 um window, and the kit's deck with its extra
rules finds no fault in the fill (sign-off ``drc`` with density at both
levels). GatPoly is not filled, since it is above its minimum without
fill.

Fill keeps 0.5 um inside the outline on Metal1 to Metal5 and Activ and
3.1 um on TopMetal1 and TopMetal2. The chip's own fill may therefore come
up to the block's edge at the kit's fill spacing, and must not enter the
outline, which the abstract obstructs on every layer. The abstract
``riverbed_cpc.lef`` is release 1.2's, unchanged by fill. The hand-off
SPEF is extracted with the fill, and the timing views are release 1.2's,
written without it; flat timing on the filled parasitics loses at most
0.007 ns of setup slack (``runs/fill.rst``).

.. include:: metal_density.rst
