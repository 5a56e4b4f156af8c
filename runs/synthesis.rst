Trial synthesis
===============

Both levels were synthesized at full size at the slow corner (1.08 V,
125 C) with their ``func`` constraints: ``antenna_quad`` alone, and
``riverbed_cpc`` with the four partitions as black boxes. Registers were
kept as written, flip-flops are plain (scan flip-flops are swapped in by
the layout flow) and the instantiated clock gates were kept. Counts per unit
come from a second run of each level with the module hierarchy kept
(``make synth-counts``), which builds slightly differently, so the unit
counts of a level add up to about 0.6% more than its flat netlist. Cell
counts include the SRAM macros, clock gates and tie cells.

Cell counts
-----------

.. list-table:: Partition units (``DEROTATOR_STAGES`` = 12)
   :header-rows: 1

   * - Unit
     - Cells
     - Flip-flops
   * - loop filter
     - 7,837
     - 1,595
   * - discriminator
     - 3,864
     - 661
   * - derotator
     - 3,709
     - 643
   * - phase predictor
     - 1,674
     - 344
   * - configuration port
     - 465
     - 176
   * - spectrum buffer (without its SRAMs)
     - 379
     - 171
   * - correlator
     - 331
     - 74
   * - alignment
     - 250
     - 76
   * - track sequencer
     - 157
     - 48
   * - partition level, SRAM wrappers and clock gate
     - 270
     - 1
   * - total (hierarchical run)
     - 18,936
     - 3,789

.. list-table:: Top units
   :header-rows: 1

   * - Unit
     - Cells
     - Flip-flops
   * - combiner
     - 5,524
     - 1,257
   * - configuration engine
     - 1,757
     - 305
   * - cross-aiding unit
     - 1,733
     - 156
   * - report queue (without its SRAM)
     - 1,113
     - 316
   * - snapshot pipeline
     - 774
     - 771
   * - AHB slave
     - 660
     - 115
   * - symbol sequencer
     - 599
     - 166
   * - crossing, with four synchronizers
     - 308
     - 78
   * - reset pipeline, with its synchronizer
     - 18
     - 10
   * - top level, SRAM wrappers and window gate
     - 86
     - 0
   * - total (hierarchical run)
     - 12,572
     - 3,174

.. list-table:: Flat netlists
   :header-rows: 1

   * - Level
     - Cells
     - Flip-flops
     - Cell area (um2)
     - SRAM area (um2)
   * - ``antenna_quad``
     - 18,827
     - 3,789
     - 580,511
     - 252,620
   * - ``riverbed_cpc``
     - 12,201
     - 3,210
     - 381,333
     - 142,669

Derotator stages
----------------

.. list-table:: Flat partition netlist against ``DEROTATOR_STAGES``
   :header-rows: 1

   * - Stages
     - Cells
     - Flip-flops
     - Derotator cells
     - Estimate after layout
   * - 10
     - 18,355
     - 3,763
     - 3,150
     - 21,100
   * - 11
     - 18,649
     - 3,775
     -
     - 21,450
   * - 12
     - 18,827
     - 3,789
     - 3,709
     - 21,650
   * - 13
     - 20,272
     - 4,365
     -
     - 23,300
   * - 14
     - 20,483
     - 4,379
     - 4,226
     - 23,550

A derotator stage costs about 280 cells. From 13 stages on, the
discriminator input moves 8 cycles later and the loop filter carries 8 more
cycles of state, so 13 stages cost 1,445 cells more than 12. Below 12 stages
the alignment delay grows by the stages saved, so 10 stages save only 472
cells.

The layout's additions were measured on the placed partition at 12 stages:
18,827 cells became 20,847 after scan swap, global placement and timing
repair (+10.7%), of which 428 are tie cells for the flip-flops without a
reset and 759 are buffers. The clock tree will add about 550 buffers (3,789
sinks at 8 to a leaf buffer) and hold repair a few hundred more, so the
estimate after layout is the synthesized count times 1.15.

No setting comes near 17,000 cells per partition. Ten stages come nearest,
at about 21,100, so ``DEROTATOR_STAGES`` = 10 is chosen. The remaining
excess lies mostly in the loop filter, whose carried state and gain products
alone are 7,800 cells. The top comes to 12,201 cells against 12,000, about
14,000 after layout. Both levels stay well under their ceilings of 34,000 and
24,000 cells.

Timing at synthesis
-------------------

Synthesis met the 8.47 ns clock on both levels by its own estimate of the
layout (partition +0.33 ns, top +0.13 ns), which counts the buffering and
sizing that the layout adds. A plain path report of the netlists, with
estimated wires and no repair, shows the paths below; the placed partition
at 12 stages later met the clock with 1.16 ns to spare after repair, with
ideal clocks.

.. list-table:: Worst paths of the path report, slow corner
   :header-rows: 1

   * - Start
     - End
     - Cells
     - Arrival (ns)
     - Slack (ns)
   * - ``u_config.ki[10]``
     - ``u_filter.ki_high[23]``
     - 30
     - 9.02
     - -1.04
   * - ``u_config.ki[2]``
     - ``u_filter.ki_low[23]``
     - 38
     - 8.88
     - -0.90
   * - ``u_config.kp[2]``
     - ``u_filter.kp_low[23]``
     - 37
     - 8.85
     - -0.87
   * - ``u_derotator.z[1][15]``
     - ``u_derotator.x[2][17]``
     - 32
     - 8.62
     - -0.65
   * - ``u_discriminator.y[6][20]``
     - ``u_discriminator.y[7][20]``
     - 36
     - 8.63
     - -0.63
   * - ``u_config_engine.aid_gain_shadow[2]``
     - ``u_cross_aiding.term[9]``
     - 35
     - 8.68
     - -0.70

Cells count the gates after the launching flip-flop. The first three are the
two halves of the loop gain products, each a 16-bit gain times the phase
error in one stage. The derotator and discriminator paths are single CORDIC
stages whose add or subtract waits on the sign of the previous stage. The
top path is the common term, the sum of the four aiding inputs times the
gain with its shift and saturation. The worst partition path at 10 stages is
the same gain product (-1.11 ns).

::

    Endpoint u_filter.ki_high[23]$_DFF_P_/D, slack -1.040
    Startpoint u_config.ki[10]$_DFF_P_/CLK, rising edge of clk
        0.433     0.433 ^      6     0.042     0.271  u_config.ki[10]$_DFF_P_/CLK -> Q (sg13g2_dfrbpq_1) u_config.ki[10]
        0.545     0.977 v      8     0.050     0.489  _19895_/A -> Y (sg13g2_nand2_1) _04865_
                  9.020   arrival at u_filter.ki_high[23]$_DFF_P_/D (sg13g2_dfrbpq_1)
                  7.981   required

Equivalence
-----------

The synthesized partition netlist, and the partition after scan swap,
stitching and global placement, were both proved equal to the RTL with
``scan_en`` and ``test_mode`` held low and the scan outputs left out, in
about 4 s each.

Not checked
-----------

The top netlist was not proved against its RTL. Timing here is the
synthesis estimate and path report only, at the slow corner, without hold.
The cell counts after layout are estimates until the clock tree and hold
repair have run.

At 10 stages
------------

After the change to 10 stages (commit "DEROTATOR_STAGES = 10"), the
hierarchical run (``make synth-counts``) counts:

.. list-table::
   :header-rows: 1

   * - Partition unit
     - Cells
     - Flip-flops
   * - loop filter
     - 7,829
     - 1,595
   * - discriminator
     - 3,885
     - 661
   * - derotator
     - 3,150
     - 541
   * - phase predictor
     - 1,666
     - 344
   * - configuration port
     - 488
     - 176
   * - spectrum buffer
     - 381
     - 171
   * - correlator
     - 335
     - 74
   * - alignment
     - 326
     - 152
   * - track sequencer
     - 163
     - 48
   * - partition level, wrappers and gate
     - 276
     - 1
   * - total (hierarchical run)
     - 18,499
     - 3,763

The flat netlists have 18,355 cells (3,763 flip-flops) for the partition
and 12,239 cells (3,210 flip-flops) for the top, whose units are unchanged
apart from the assertions guarded since the first run.
