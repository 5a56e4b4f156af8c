Power record
============

The workload's power is sign-off's ``power`` check: the routed netlist with
its typical-corner parasitics, annotated with the activity of the workload
run (``+test=workload +seed=1``) on the routed netlists, at the signed-off
periods. Each partition counts with its own run, so the block's figure is
the top's run. The groups come from the check's instance table and the
netlist it read, with each flip-flop put behind a gate or on a free clock
by tracing its clock pin back through the tree:

.. code-block:: sh

   python3 scripts/power_table.py build/signoff/antenna_quad_power/power/instances.tsv \
       --netlist build/signoff/antenna_quad_power/layout/final.v --label antenna_quad
   python3 scripts/power_table.py build/signoff/riverbed_cpc_power/power/instances.tsv \
       --netlist build/signoff/riverbed_cpc_power/layout/final.v --label riverbed_cpc

Release 1.3's figures are run C6's (``antenna_quad_fill`` and
``riverbed_cpc_fill``). Release 1.4's are run S7's: ``signoff run
signoff/antenna_quad_power.toml --record`` and then
``signoff/riverbed_cpc_power.toml --record`` on the working build of the
sources of commit ``dd364f0``, which both ended in SIGNOFF PASS (30 and 31
checks passed, 16 and 38 minutes).

Result
------

The block's workload power falls from 60.69 mW to 39.00 mW, 35.7% below
release 1.3, against the goal of at most 48.5 mW. Each partition takes
5.18 mW (goal 7.0 mW) and the top's own logic 18.29 mW (planned 20.5 mW).

.. list-table:: Power by level and group, mW (instances)
   :header-rows: 1

   * - Group
     - ``antenna_quad`` 1.3 (C6)
     - ``antenna_quad`` 1.4 (S7)
     - top 1.3 (C6)
     - top 1.4 (S7)
   * - Flip-flops on a free clock
     - 2.56 (527)
     - 0.25 (49)
     - 5.23 (1,201)
     - 1.73 (465)
   * - Flip-flops behind a gate
     - 2.92 (3,236)
     - 2.23 (3,717)
     - 5.87 (2,031)
     - 5.82 (2,767)
   * - Clock gates
     - 0.00 (1)
     - 0.04 (22)
     - 0.02 (4)
     - 0.06 (55)
   * - Clock buffers
     - 2.55 (789)
     - 1.58 (1,116)
     - 5.65 (1,027)
     - 3.87 (1,391)
   * - Hold cells
     - 0.05 (391)
     - 0.05 (394)
     - 0.81 (747)
     - 0.75 (807)
   * - Other logic
     - 0.72 (65,017)
     - 0.68 (64,794)
     - 6.19 (55,813)
     - 5.90 (55,618)
   * - SRAMs
     - 0.39 (3)
     - 0.35 (3)
     - 0.16 (2)
     - 0.16 (2)
   * - Level
     - 9.19
     - 5.18
     - 23.93
     - 18.29
   * - Block (four partitions and the top)
     - 
     - 
     - 60.69
     - 39.00

.. list-table:: One ``antenna_quad`` by unit, mW
   :header-rows: 1

   * - Unit
     - Release 1.3 (C6)
     - Release 1.4 (S7)
   * - clock tree
     - 2.55
     - 1.58
   * - ``u_filter``
     - 1.47
     - 0.59
   * - ``u_spectrum``
     - 1.06
     - 0.44
   * - ``u_config``
     - 0.78
     - 0.05
   * - cells at the level's top (hold cells and logic)
     - 0.77
     - 0.74
   * - ``u_derotator``
     - 0.67
     - 0.63
   * - ``u_discriminator``
     - 0.67
     - 0.63
   * - ``u_predictor``
     - 0.56
     - 0.11
   * - ``u_sequencer``
     - 0.25
     - 0.06
   * - ``u_state``
     - 0.20
     - 0.18
   * - ``u_align``
     - 0.14
     - 0.12
   * - ``u_correlator``
     - 0.08
     - 0.07

.. list-table:: Top's own logic by unit, mW
   :header-rows: 1

   * - Unit
     - Release 1.3 (C6)
     - Release 1.4 (S7)
   * - cells at the level's top (hold cells and logic)
     - 7.00
     - 6.64
   * - clock tree
     - 5.65
     - 3.87
   * - ``u_snapshot_pipe``
     - 5.02
     - 5.26
   * - ``u_report_queue``
     - 1.77
     - 0.43
   * - ``u_config_engine``
     - 1.43
     - 0.14
   * - ``u_combiner``
     - 1.31
     - 0.45
   * - ``u_symbol_sequencer``
     - 0.83
     - 0.83
   * - ``u_cross_aiding``
     - 0.37
     - 0.10
   * - ``u_ahb_slave``
     - 0.23
     - 0.23
   * - ``u_ahb_crossing``
     - 0.22
     - 0.22
   * - ``u_reset_pipe``
     - 0.10
     - 0.10

Most of the saving is clock power. In the partition, 481 of the 527
flip-flops on the free clock now sit behind a gate, the window's second
level gates 1,612 more, and the tree's buffers fall from 2.55 to 1.58 mW
although there are 327 more of them, since most of the new ones lie below
a gate. At the top the configuration engine, report queue and combiner
fall from 4.51 to 1.02 mW. The snapshot pipe (5.26 mW), the repeaters of
its bus and the symbol sequencer, whose gates were left out (design review,
G1), are now most of the top.

The power-recovery stage resized 0 cells in the partition, where no path
above 0.3 ns of slack had a smaller cell that kept it, and 1,548 at the
top, whose cell area fell from 388,532 to 384,693 um2 (1.0%). Combinational
logic is under 1 mW a partition and 5.9 mW at the top, so the stage's part
of the saving is small; it is not measured apart from the gates.

Three attempts were not needed: the first full build with gates met the
goal.

Timing and clocks with the gates
--------------------------------

.. list-table:: Release 1.4 against release 1.3
   :header-rows: 1

   * - Figure
     - Release 1.3 (C6)
     - Release 1.4 (S7)
   * - partition setup, hold (sign-off)
     - +0.937, +0.111 ns
     - +0.885, +0.115 ns
   * - top setup, hold (sign-off)
     - +0.104, +0.139 ns
     - +0.201, +0.094 ns
   * - flat setup slow, hold fast (``check-flat-timing``)
     - +0.249, +0.049 ns
     - +0.262, +0.024 ns
   * - flat on the filled parasitics (``check-fill-timing``)
     - +0.242, +0.063 ns
     - +0.205, +0.031 ns
   * - flat insertion, slow and fast (``check-clock-tree``)
     - 4.328, 1.781 ns
     - 4.959, 2.013 ns
   * - flat skew, slow and fast
     - 0.342, 0.107 ns
     - 0.447, 0.168 ns
   * - worst clock edge at a register, typical (sign-off ``clocks``)
     - 64.7 ps
     - 140.6 ps
   * - hold cells, partition and top
     - 1.27%, 3.73%
     - 1.74%, 4.28%
   * - static drop, both levels together (``check-ir-drop``)
     - VDD 0.899%, VSS 0.329%
     - VDD 0.791%, VSS 0.340%

The insertion grows by 0.63 ns: the partition's tree is about 0.4 ns
deeper with its gates, and the top's registers and SRAMs are balanced to
the partition pins. The latest pin is the report queue's SRAM clock at
4.959 ns, 0.14 ns inside the limit. The worst clock edge (140.6 ps against
150 ps) is at a report-queue register below a gate whose leaf net spans
the strip. Both margins are thinner than release 1.3's and are the first
to watch in a later change.

Equivalence with release 1.3
----------------------------

``make equivalence-power`` proves the gated netlists against release 1.3's
RTL with each clock gate taken as a load enable. The partition's proof
ends NOT-EQUIVALENT at ``cfg_rdata[0]``: the sequencer's gate is exact only
because its window registers already hold their idle values between
windows, and the three capture groups only because an SRAM's read data
changes only after a read. Both are facts of the reachable states and of
the macro, which a comparison of next states with the SRAMs at their pins
does not see. The top's proof ends NOT-EQUIVALENT at ``report_data[15]``,
with the combiner's and the report queue's capture gates among the
suspects, for the same reason. What stands in: the locked bench
in Verilator and in the four-state simulator on the gated RTL (all 12
runs), the four-state register traces of every register under ``dut``
compared with release 1.3's at every step in all 12 runs (a scratch
comparison, not part of the project), sign-off's ``rtl`` and ``equiv``
(the netlists against the gated RTL) and its gate-level runs.
