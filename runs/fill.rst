Release 1.3 fill
================

Release 1.3 fills both levels (specification, Release 1.3 change). The fill
stage of each level (``make fill-layout``, ``tools/layout_fill.mk``) draws
the fill into a copy of the routed GDS with ``scripts/fill.py``, and
``flow/fill/fill.tcl`` adds the same metal shapes to a copy of the routed
database as fill and extracts each corner. The partition starts from
release 1.0's routed partition and the top from release 1.2's routed top,
both rebuilt by ``make`` along the chain from committed files. The runs
below were made in the working build, on the layouts that run C4 of
release 1.2 had built, from the commits named in each.

Fill trials
-----------

.. list-table::
   :header-rows: 1

   * - Trial
     - Shapes
     - Result
   * - L1
     - 4 um squares cut to the free area, pieces of 0.6 um and more kept,
       TopMetal in 9 um columns
     - density of every layer met at the partition, but the kit's extra
       rules failed with 76,337 markers: M1Fil.a1 to M5Fil.a1 (8691, 32354,
       16106, 10489, 7329 shapes under the 1.0 um minimum width), M2Fil.b
       to M5Fil.b (364, 89, 36, 1 notches under 0.42 um), AFil.a1 (12),
       AFil.b (9) and TM1Fil.a1 (857 columns longer than 10 um)
   * - L2
     - whole tiles only, 4, 2 and 1.2 um in turn, each on its own grid
     - clean shapes, but Metal1 and Metal2 of the partition came to about
       33% and 32%, under the 35% minimum
   * - L3
     - the largest rectangle of each piece of a tile grid cut to the free
       area, at least 1.0 um wide (5 um on TopMetal), tiles long across
       each layer's direction, TopMetal tiles of 9 by 9 um
     - sign-off ``drc`` of the partition with density and the extra rules
       passed (3 of 3 items, 613 s); this is the fill of release 1.3

The partition's TopMetal2, which the top's straps cross, is filled in the
lanes between them. ``make fill-bad`` moves those lanes 10 um, onto the
straps, and the top's fill stage refuses the result: ``fill: FAIL
riverbed_cpc TopMetal2: 21004 fill shapes touch drawn shapes``. Moving the
lanes without their strap bands had first passed, since the bands still
kept the fill off the straps; the case moves both (commit ``f2a88fd``).

Fill of release 1.3
-------------------

From the fill stage of the working build, commit ``4b5738e``. The fill
scripts took 215 s for the partition and 434 s for the top, and the
database step a few seconds each.

.. list-table::
   :header-rows: 1

   * - Layer
     - Partition, um2
     - Partition shapes
     - Top, um2
     - Top shapes
   * - Activ
     - 33,207
     - 2,638
     - 292,790
     - 26,311
   * - Metal1
     - 216,645
     - 55,179
     - 497,778
     - 84,096
   * - Metal2
     - 311,484
     - 56,264
     - 488,283
     - 81,121
   * - Metal3
     - 339,811
     - 60,766
     - 253,744
     - 41,835
   * - Metal4
     - 446,776
     - 73,228
     - 390,703
     - 68,604
   * - Metal5
     - 464,400
     - 75,093
     - 172,045
     - 28,785
   * - TopMetal1
     - 345,238
     - 5,056
     - 306,671
     - 4,671
   * - TopMetal2
     - 411,694
     - 5,251
     - 427,214
     - 5,577

The top's figures are its own fill, outside the partitions. The database
of the partition holds 330,837 fill shapes and the top's 314,689, the
metal of the table.

.. list-table:: Density before and after fill, % (``make metal-density``)
   :header-rows: 1

   * - Layer
     - Kit minimum
     - Partition routed
     - Partition filled
     - Block routed
     - Block filled
   * - Activ
     - 35
     - 33.12
     - 35.72
     - 30.65
     - 37.08
   * - Metal1
     - 35
     - 26.27
     - 43.22
     - 24.33
     - 44.95
   * - Metal2
     - 35
     - 12.11
     - 36.49
     - 11.29
     - 37.50
   * - Metal3
     - 35
     - 13.62
     - 40.21
     - 15.38
     - 39.75
   * - Metal4
     - 35
     - 12.52
     - 47.48
     - 12.62
     - 45.54
   * - Metal5
     - 35
     - 9.31
     - 45.66
     - 12.91
     - 43.58
   * - TopMetal1
     - 25
     - 12.48
     - 39.50
     - 12.59
     - 38.10
   * - TopMetal2
     - 25
     - 0.00
     - 32.22
     - 24.97
     - 56.31

The emptiest 800 um window after fill is Metal2's, at 29.88% in the
partition and 31.20% in the block, against 25%. Activ is the layer with
the least room: the partition's fill lies in the SRAM halos and the core
margins only, and its emptiest window is 34.64% against 25%. No layer
comes within 2 points of a maximum (the densest window is Metal4's 52.63%
against 75%).

Timing with fill
----------------

Sign-off extracts the database itself. Its slack at the partition is
release 1.0's to the picosecond (+0.937 ns setup, +0.111 ns hold), so it
does not count the database's fill shapes. The layout flow's extractor
does: with the partition's Metal3 fill alone added to a scratch copy of its
database, the sum of the nets' capacitance rose from 144.95 to 146.50 pF.
``make check-fill-timing`` therefore runs the flat sessions of both levels
on the SPEF of the fill stage, against the same sessions on release 1.2's
SPEF. With all fill, the nets' capacitance rose by 6.8% in the partition
and 2.0% in the top, and by at most 15 fF and 38 fF on one net.

.. list-table:: Flat slack without and with fill, ns (working build, commit ``8dd5951``)
   :header-rows: 1

   * - Mode, corner
     - Setup
     - Hold
     - ``hresetn`` setup
     - Broadcast setup
     - Broadcast hold
   * - func, slow
     - +0.249 / +0.242
     - +0.330 / +0.216
     - +0.249 / +0.242
     - +0.754 / +0.697
     - +1.006 / +1.017
   * - shift, slow
     - +0.249 / +0.242
     - +0.330 / +0.216
     - +0.249 / +0.242
     - +32.284 / +32.227
     - +1.006 / +1.017
   * - func, fast
     - +1.847 / +1.844
     - +0.049 / +0.063
     - +1.847 / +1.844
     - +5.397 / +5.385
     - +0.355 / +0.359
   * - shift, fast
     - +1.847 / +1.844
     - +0.049 / +0.063
     - +1.847 / +1.844
     - +36.927 / +36.915
     - +0.356 / +0.359

Fill costs 0.007 ns of flat setup slack, on the ``hresetn`` path, and the
top's own bound there (+0.104 ns at sign-off, without fill) covers it
more than tenfold. Flat hold at the fast corner gains 0.014 ns, and at the
slow corner it loses 0.114 ns and stays at +0.216 ns. The configuration
broadcast loses at most 0.057 ns of its +0.754 ns. No net needs a
keep-out beyond the clock nets.

A first trial bounded every net by the kit's maximum-capacitance rules for
fill at the plan's spacing and for grounded plates over its whole length
on the layers above and below (0.33 to 0.45 fF per um, two to five times
the wire's own). Setup then failed by up to 8.4 ns at the slow corner,
with every net's keep-out too, so the bound was dropped for the
extraction above, which sees the fill where it lies.

The clock trees keep their skew and insertion with fill, since fill keeps
clear of the clock nets. The own check's script, run by hand on the
sessions of the check (``python3 scripts/clock_tree.py --flat
build/checks/fill/filled`` and ``.../none``), gives:

.. list-table:: Flat ``clk`` tree without and with fill, ns
   :header-rows: 1

   * - Corner
     - Insertion
     - Skew
   * - slow
     - 4.328 / 4.333
     - 0.342 / 0.339
   * - fast
     - 1.781 / 1.782
     - 0.107 / 0.106

``hclk`` moves by at most 0.004 ns (insertion 2.045 to 2.049 ns at slow,
skew 0.038 ns at both).

``make check-fill-timing-bad`` runs a filled session with the clock
uncertainty of ``tests/cases/flat_timing_violation.sdc`` and a missing
session, and the check refuses both.

Not checked
-----------

* Sign-off's own timing, clock and power checks do not see the fill; the
  flat sessions above stand in for setup and hold.
* The clock tree figures with fill come from a run of the clock tree
  script by hand, not from an own check.
* The typical corner was not run with fill.
* Fill between two copies of the block on a chip is the chip's.
