Placement runs
==============

Both levels were placed from the synthesized netlists with the func
constraints at the slow corner (slow_1p08V_125C), eight threads, through
``make place-quad views-quad place-top``. Clocks are ideal at placement, so
the slack below holds no tree latency or skew. The router's tools are named
in ``tools/README.rst``.

Partition
---------

The core is derived from the netlist. With every flop counted as its scan
twin, the standard cells take 382,996 um2, and the three SRAMs 252,620 um2.
Adding 8% to the cells and dividing by 53% gives 1,258,424 um2, which at the
planned aspect ratio is a core of 1067.04 x 1179.36 um and a block of
1076.64 x 1186.92 um. The first estimate was 1,050 x 1,160 um.

The spectrum banks sit at the north corners with their pins facing south,
and the sample pins lie in the 234 um between them. The loop-state SRAM sits
at the south-west corner, mirrored so that its pins face north, and the 249
south ports lie in the channel east of it. Rows are cut 12 um beside and
18 um above and below each SRAM.

3,789 flops were swapped for scan flops and stitched by location into four
chains of 947 to 948 flops, each starting and ending at the south edge.
``scan_en`` drives a tree of three levels with a fanout of at most 8.

.. list-table::
   :header-rows: 1

   * - Figure
     - After global placement
     - After placement
   * - standard-cell area (um2)
     - 382,871
     - 395,601
   * - utilization
     - 50.5%
     - 51.5%
   * - placement overflow
     - 0.099
     - 0.0995
   * - crowded areas in the global route
     -
     - 0
   * - WNS / TNS (ns)
     -
     - 0.000 / 0.000
   * - worst slack (ns)
     -
     - +1.161

The worst path is a spectrum read into its capture register, with no logic
between them::

    u_spectrum.banks[0].u_bank.u_macro/A_DOUT[14]   6.724   6.724 ^
    u_spectrum.captured[0][14]$_DFF_P_/D                    6.725 ^
                                     7.885   data required time
                                     1.161   slack (MET)

A global route after placement reports no crowded area.

A first clock tree was built on the placed partition to try ``cts.tcl``. It
added 693 buffers, with a latency of 1.47 to 1.54 ns and a skew of 71 ps,
and setup and hold both met (hold slack +0.129 ns). The views were written
from the placed partition without a tree.

Top
---

The four partitions stand in a row with 20 um channels, about 24 um below
the north edge, and u_quad2 and u_quad3 are mirrored. The die is
4376.16 x 1512.00 um, against a first estimate of 4.35 x 1.49 mm. The south
strip is 287.28 um tall. Its corridor is 102 um tall, with register columns
of 280 um centred 450, 1500 and 2900 um from the west edge of the core, and
each snapshot stage (257 cells) is held in its column by a region.

3,210 flops were stitched into three ``clk`` chains of 1,003 to 1,004 flops
and one ``hclk`` chain of 199.

.. list-table::
   :header-rows: 1

   * - Figure
     - After global placement
     - After placement
   * - standard-cell area (um2)
     - 285,010
     - 323,996
   * - utilization of the strip rows
     -
     - 45.6%
   * - utilization of the core, partitions included
     - 84.3%
     - 84.9%
   * - placement overflow
     - 0.094
     - 0.099
   * - crowded areas in the global route
     -
     - 99
   * - WNS / TNS (ns)
     -
     - -4.754 / -4.854
   * - worst slack of ``clk`` (ns)
     -
     - -0.101

Only two endpoints fail. The worst is not a layout path: ``scan_in[19]``
carries the ``hclk`` chain but is budgeted against ``clk``, so its scan
data input is timed across the two clocks::

    Startpoint: scan_in[19] (input port clocked by clk)
    Endpoint: u_ahb_slave.ahb_rdata[4]$_DFFE_PN0P_ (clocked by hclk)
                                    -4.754   slack (VIOLATED)

The second is a combiner path, from ``u_combiner.pending_track[2]`` to
``u_combiner.psi[254]``, at -0.101 ns. In an earlier run, which used the
kit's own technology LEF, 41 ``psi`` endpoints failed by up to 1.49 ns
through 26 levels of logic, so this path has no margin.

A global route after placement reports 99 crowded areas with 1,611 expected
violations in all, 43 of them east of x = 2,500 um. The worst, with 156
violations on 73 nets, lies at (2995, 173) to (3047, 228) um, at the east
edge of the third register column, and the next ones lie above the
calibration SRAM. Partition ports, the corridor and the combiner meet there.

Checks
------

``scripts/check_floorplan.tcl`` passed on both placed levels and on the
partition after global placement. On ``tests/cases/antenna_quad_bad_floorplan.def``
it fails nine items: utilization, macro orientation, three halos, both pin
sides, routing layers and scan chains. The sign-off command's early run
passed lock, sdc, constrained and exceptions at both levels (PARTIAL).

Open and unchecked
------------------

* The Liberty of ``RM_IHPSG13_1P_256x64_c2_bm_bist`` gives ``A_DOUT`` a
  ``max_capacitance`` of 6.4e-14 pF, where the other two SRAMs give
  0.064 pF. Every output of the loop-state and report-queue SRAMs is
  therefore reported over its limit, and repair cannot fix it.
* The strip's crowding was not tried with other densities or layer
  adjustments.
* Routing, the views of a routed partition and IR drop are not run yet.

Rerun after the scan budget fix
-------------------------------

``scan_in[19]`` and ``scan_out[19]`` were moved to ``hclk`` in both top
constraint files (commit "Constraints by level and mode"), and the top was
placed again from the same netlist. Both failing endpoints cleared: the
``hclk`` chain is now timed within its own clock, and the repair closed the
combiner path after it stopped chasing the cross-clock scan path.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - WNS / TNS (ns)
     - -4.754 / -4.854
     - 0.000 / 0.000
   * - worst slack of ``clk`` (ns)
     - -0.101
     - +0.787
   * - utilization of the core, partitions included
     - 84.9%
     - 84.9%

The worst path after the fix runs from ``u_combiner.beat[1]`` to
``u_combiner.psi[15]`` with +0.900 ns. The global route after placement
still warned of crowding up to 132% near (3010, 115) um, at the east edge of
the third register column, which the routing runs took up.
