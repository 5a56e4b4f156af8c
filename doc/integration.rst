Integration notes
=================

Riverbed-CPC is delivered as one hard block, ``riverbed_cpc``, that holds
four placed copies of the partition ``antenna_quad``. The chip sees only the
top's ports, which are specified in the interface document. This document
gives what chip integration needs beyond them.

Views
-----

``make views`` writes the hand-off views of both levels under
``build/layout/``. They are built from the committed sources and are not
kept in the repository.

.. list-table::
   :header-rows: 1

   * - View
     - ``riverbed_cpc``
     - ``antenna_quad``
   * - GDS
     - ``riverbed_cpc/final.gds``, the four partitions merged
     - ``antenna_quad/final.gds``
   * - abstract
     - ``riverbed_cpc/riverbed_cpc.lef``
     - ``antenna_quad/antenna_quad.lef``
   * - timing views
     - ``riverbed_cpc/riverbed_cpc_{slow,typ,fast}.lib``
     - ``antenna_quad/antenna_quad_{slow,typ,fast}.lib``
   * - netlist
     - ``riverbed_cpc/final.v``
     - ``antenna_quad/final.v``
   * - parasitics
     - ``riverbed_cpc/final_{slow,typ,fast}.spef``
     - ``antenna_quad/final_{slow,typ,fast}.spef``
   * - constraints
     - ``constraints/riverbed_cpc.func.sdc``, ``.shift.sdc``
     - ``constraints/antenna_quad.func.sdc``, ``.shift.sdc``

Each timing view is written in a session of its own for its corner, from
the routed layout and its extracted parasitics, with constraints that leave
out the driving cells of the ports.

Outline and pins
----------------

The die is about 4.35 x 1.51 mm, with the partitions along the north edge
and the shared strip along the south. The sample ports of partition p lie on
the north edge above ``u_quad<p>``. The snapshot input bus is spread over
the whole west edge of the strip and the output bus over the whole east
edge. The report, AHB, clock, reset and test ports lie on the south edge,
with ``clk`` at its centre.

Signals use Metal2 to TopMetal1. Power is carried on TopMetal2, whose straps
are the block's supply pins (``VDD`` and ``VSS``). A chip grid should join
them from above. Inside the block TopMetal2 joins the partitions' TopMetal1
pins and the strip's own TopMetal1 straps down to its rails.

Clocks and resets
-----------------

``clk`` (118 MHz) and ``hclk`` (50 MHz) are asynchronous. The insertion
delay of ``clk`` to every register and SRAM clock pin, measured flat across
both levels, is given by the latency table that ``make own-checks`` writes
(``build/checks/clock/latency.rst``). The chip's clock tree should treat the
block's ``clk`` pin as one sink with that insertion.

``rst_n`` may be asserted and released at any time and must stay low for at
least 16 ``clk`` cycles with both clocks running. ``hresetn`` must be
released on an ``hclk`` edge, as AHB requires, and stay low for at least 4
``hclk`` cycles. In operation ``test_mode`` and ``scan_en`` are held at 0.

Test
----

Scan runs at 25 MHz with ``test_mode`` and ``scan_en`` held at 1. There are
20 chains. ``scan_in[4p+k]`` and ``scan_out[4p+k]`` are chain k of partition
p, bits 16 to 18 are the strip's ``clk`` chains and bit 19 its ``hclk``
chain. Chain lengths are traced from the netlist by ``make check-scan``.
The SRAMs' BIST ports are tied off inside their wrappers.

Power
-----

The static IR-drop limit of 3% per rail is shared as 2.0% inside a
partition and 1.0% at the top. The drops of both levels are added by
``make check-ir-drop``.
