Verification
============

The design is verified by a self-checking top-level testbench against a
bit-accurate reference model, both written from the specification and the
interface document, by the sign-off command's checks of the RTL and the
netlists, and by the project's own checks of what the command does not
measure.

Reference model and testbench
-----------------------------

The reference model (``model/riverbed_model.sv``) is a SystemVerilog package
that the testbench calls directly. It holds the spectrum order, the
predictor with the gap count, both CORDICs, the correlator, the loop filter
with the unwrapper, the cross-aiding unit, calibration, differences, the
report words and queue, and the effect of every register and table access.

The testbench (``tb/riverbed_tb.sv`` and ``tb/riverbed_tests.svh``) drives
every port of ``riverbed_cpc`` and compares each report word, register read
and snapshot beat with the model. Where the interface leaves an order free,
such as a register write within a few cycles of a start, every order is kept
until a report or a read shows which one took place, and a symbol must use
one set of values. Each run has a watchdog and ends with BENCH PASS only
when every check held. The partition is tested where it stands, as
``dut.u_quad0`` (all four copies run).

.. list-table::
   :header-rows: 1

   * - Run
     - Covers
   * - ``workload``
     - 11 symbols on all 64 tracks with random tables and gains changed in
       every window, ``report_ready`` high, no dropped report, and
       ``FIGURE symbol_cycles`` (the largest over the measured symbols,
       at most 800); the activity for power
   * - ``resets`` (from a random start and from a reset start)
     - ``rst_n`` in a window, ``hresetn`` in AHB traffic, an AHB transfer in
       the first ``hclk`` cycle after ``hresetn`` and a sample start in the
       first core cycle after reset, both resets at their minimum lengths
       alone and together, ``rst_n`` swept over cycles 0 to 21 of a crossing
       read and write, ``hresetn`` over ``hclk`` cycles 0 to 11
   * - ``tables``
     - R1, R8, R10 and R16: table and gain writes at the start, middle and
       end of a window for tracks 0, 40 and 62, reads between windows, the
       halves of a loop-state word across a start, the first symbol after
       reset
   * - ``drops``
     - R2, R14 and C1: offsets of 255 cycles accepted and of 256 and 300
       dropped, one port missing, the gap count on a locked track, the
       skipped bit, samples during and right after reset, refused samples
   * - ``backpressure``
     - R7: 64 reports kept with ``report_ready`` low and later ones dropped
       whole and counted, a stable word while waiting, a drain with random
       ready
   * - ``errors``
     - every ERROR case of the interface and its lack of effect, ID and
       STATUS during a core reset, IDLE and BUSY with no wait; from release
       1.1, 0x003C is a mapped register and no longer an unmapped address
   * - ``enable``
     - C3: disabled tracks keep their state and send nothing, a track loaded
       while disabled and then enabled, enable writes racing a start
   * - ``queue_level`` (release 1.1)
     - ``QUEUE_LEVEL`` (interface reference, Queue level): the level and
       highest level read while a backlog builds to 64 reports with drops
       and while it drains with random ready; writes meeting an accepted
       report, a taken first word, both and neither in one cycle, aimed
       from the ports alone; a write meeting a dropped report; writes
       elsewhere and refused writes leaving the highest level alone;
       ``hresetn`` alone with a ``QUEUE_LEVEL`` write in the crossing,
       ``rst_n`` alone in a window with a backlog, both resets together;
       reads from the first ``hclk`` cycle after ``rst_n`` rises
   * - ``reset_window`` (release 1.2)
     - each reset alone and both together at their minimum lengths across
       table writes, a register write and a crossing read between clocks,
       judged against the reset table (section Release 1.2)
   * - ``table_order`` (releases 1.5 and 1.6, four-state simulator)
     - interface reference, Crossing and ordering: symbol B complete on all
       ports before A's window ends, with a ``CALIBRATION`` read, a
       ``LOOP_STATE`` read or write, a read then a write, or two writes,
       posted 10 to 538 cycles after A completes; every read answered
       before B's first report and within 800 cycles, B using every word
       written in A's window, and B starting at most 8 cycles later than
       with no access, or 48 with two accesses and a handshake. Then ten
       write-then-read cases, a table write and a ``CALIBRATION`` or
       ``LOOP_STATE`` read back to back at S+108 to S+438, judged the same
       way. Then ten symbols, each complete 12 to 40 cycles before the
       previous window ends, with a read in the first window and table
       writes back to back: every symbol starts, none is dropped, and each
       write is used from the symbol that the rule gives (either side of a
       start for a write shown within 8 cycles of it)
   * - ``host_reset_payload`` (release 1.5, four-state simulator)
     - interface reference, Resets, ``hresetn`` low: a posted write with
       the next read queued and the following address phase held while
       ``hresetn`` falls 0.3 to 2.3 ns before the next ``hclk`` edge, for
       three pairs of addresses; the write is carried out and the held and
       queued transfers leave no trace. A held write and a master showing
       IDLE at that edge are run as references

Every run also checks the snapshot bus on every beat and gap (R13) and the
form of AHB responses. The R4 recursion bound is an assertion in the
partition's RTL on every (track, antenna), and the lockstep of the four
partitions is asserted at the top.

The testbench runs in Verilator, as sign-off does (``make bench``), and in
the four-state simulator (``make bench-four-state``). Each check was seen to fail
once, in a scratch build with a fault switched on by a plusarg that no design
file lists: a flipped model bit, a lowered 800-cycle bound, a shifted word
index, off-by-one snapshot and reset timings, a wrong counter, drop age and
queue threshold, and deliberate RTL faults (queue threshold 256, sequencer
age 254, ``kp`` shift 7).

Own checks
----------

``make own-checks`` runs the project's own checks and prints one line per
check. Each fails when it cannot run, and ``make own-checks-bad`` shows each
refusing its bad input from ``tests/cases/`` (the broken scan chain is cut by
its target from a copy of the partition netlist).

.. list-table::
   :header-rows: 1

   * - Check
     - Target
     - Rule
   * - scan shift
     - ``check-scan``
     - a random pattern shifted with ``scan_en`` and ``test_mode`` high leaves
       every chain of both levels after exactly the chain length traced in
       the netlist; top bits 0 to 15 pass through partition chain k
   * - reset state
     - ``check-reset-state``
     - in a four-state simulation of the RTL from X, ``report_valid``,
       ``snap_out_valid``, ``ahb_readyout``, ``ahb_resp`` and ``scan_out``
       are known in each of 400 cycles after both resets have been held for
       their minimum lengths
   * - flat timing
     - ``check-flat-timing``
     - with both levels as netlists, each with its extracted parasitics,
       setup and hold meet in ``func`` and in ``shift`` at the slow and fast
       corners, one session for each mode and corner
   * - clock tree
     - ``check-clock-tree``
     - insertion at most 5.1 ns and skew at most 0.7 ns over every register
       and SRAM clock pin, flat, at both corners; writes the latency table
   * - utilization
     - ``check-utilization``
     - the partition's cells and SRAMs fill 53% of its core (within 2
       points) and the channels between partitions are at most 30 um
   * - hold cells
     - ``check-hold-cells``
     - hold cells, named ``hold<N>`` by the repair, take under 10% of the
       cell area at each level
   * - IR drop
     - ``check-ir-drop``
     - on the activity of the ``workload`` run simulated on the routed
       netlists of both levels, each level's worst static drop over the
       slow, typical and fast corners is within its share (2.0% partition,
       1.0% top) and the two add up to at most 3% on VDD and on VSS; fails
       where under 95% of a level's pins are annotated

What release 1.0 ran
--------------------

The clean-checkout run C2 (``runs/release.rst``) ran, at both levels, every
check of the sign-off command: bench, gate-level simulation from three
random starts and from all ones, coverage, mutants, size, equivalence, the
match with the RTL, structure, crossings, placement, macros, grid,
routing, antenna, power, IR drop, DRC with the kit's extra rules at the
top, LVS, corners, parasitics, slack, clocks, electrical, SDC, constraints,
exceptions, levels, goals and record. It then ran every own check above
and the generated tables, and R2 ran the release bars. The testbench in the
four-state simulator (``make bench-four-state``) and ``make
own-checks-bad`` were not part of C2; both were last run on this RTL and
these checks before the release commit.

Not run or not judged: metal density and fill (no fill is drawn, so the
kit's density rules are not run, and the block's own density is reported
in the integration notes), the SRAMs' insides (kit black boxes in DRC and
LVS), equivalence with ``scan_en`` = 1, the top's timing flat in the
sign-off command (it reads the partition's Liberty views, and flat timing
is the own check's), ``[[fault]]`` and ``[[rebuilt]]`` entries (none are
configured), and the typical corner in the own timing checks.

What release 1.1 ran
--------------------

The clean-checkout run C3 (``runs/release.rst``) ran, on the partition of
release 1.0 and on the changed top, every check of the sign-off command that
C2 ran but ``lock`` (no lock lies beside the clone; ``signoff lock`` passes
in the working tree), and at the top in addition ``frozen``, which compares
the changed top with release 1.0's routed top. Its ``bench`` ran the nine
runs of the changed testbench, ``queue_level`` among them. C3 then ran every
own check on the partition and the changed top and the generated tables.
The nine runs in the four-state simulator, and the bench seen to fail on 11
broken copies of the changed RTL, were made on the same RTL and testbench
before the release commit, not in C3; ``make own-checks-bad`` was not run
for release 1.1, since no own check changed.

Release 1.2
-----------

The run ``reset_window`` (``+test=reset_window +seed=10``) was written from
the interface reference's reset table, first release 1.1's. It applies
``rst_n`` alone at its minimum length at every ``clk`` offset across a
calibration and a loop-state table write between clocks at several ``hclk``
phases, across a register write and a crossing read, then reads every
table and register back; it applies ``hresetn`` alone and both resets
together at their minimum lengths in each cycle of such a transfer. Every
write answered OKAY must be found, every transfer made while the logic
behind the slave is in reset must be answered ERROR, and each case must
have the one outcome of the table; a case within 2% of a ``clk`` cycle of
a coinciding edge accepts either.

On release 1.1's sources (``make bench-window-1.1``) it fails, as review
finding Q3 says, and stays in as a listed miss of that release: 69 of 588
``rst_n`` cases (a table write answered OKAY and lost, ``rst_n`` from 8
cycles before to 4 after its address phase, at every phase tried) and 3 of
168 ``hresetn`` cases; BENCH FAIL, 117 errors.

Release 1.2's patch moves the run and the bench's reset model to release
1.2's table: the core reset 15 cycles after ``rst_n``, requests one
``hclk`` edge after the payload is taken, the host-reset row, and a held
table write, which must keep ``STATUS`` bit 1 at 1 from its request until
15 ``clk`` cycles after the core leaves reset and then be found in its
table. The bench sees the design through its ports only, so the cycle in
which the ``clk`` side takes a held write is not measured; the 30 to 32
cycles of the reset table follow from the RTL's 15-cycle lead, its
16-cycle start delay and the request synchronizer. The run's figures on
release 1.2's sources are in the release record (runs/release.rst, run C4).

The other runs changed only where release 1.2 changes what the ports show:
the wait after a core reset in ``resets`` and ``drops``, the bound on
``STATUS`` bit 0 in ``errors``, the planning of aimed reads in
``queue_level`` and the timing of its ``QUEUE_LEVEL`` writes, and in
``resets`` a write whose request meets ``hresetn``, which the host-reset
row now decides. ``queue_level`` had one further fault of its own, seen
once the crossing took a request one edge later: two aimed reads were sent
before the previous read's handshake had cleared, were taken two or three
edges late, and set a false bound on the offset (57 to 56). Each aimed read
now waits for ``STATUS`` bit 1 to read 0 first; its checks are unchanged.

What release 1.2 ran
--------------------

The clean-checkout run C4 (``runs/release.rst``) ran, on the partition of
release 1.0 and on the fixed top, every check of the sign-off command that
C3 ran, ``frozen`` comparing the fixed top with release 1.1's routed top.
Its ``bench`` ran the ten runs of release 1.2's testbench, ``reset_window``
among them, and ``gatesim``, ``power`` and ``mutants`` ran them on the
netlists and mutants of the fixed top. C4 then ran every own check on the
partition and the fixed top, the IR-drop check on the activity of release
1.2's testbench, and the generated tables. The ten runs of release 1.2's
testbench and the nine of the partition's in the four-state simulator
(run P1, ``make bench-four-state``) ran on the release commit in C4's
clone after C4, and passed; they are not part of ``make signoff``. ``make
own-checks-bad`` (every own check refused its bad input) ran on commit
``02503ef``, whose ``rtl/``, ``model/``, ``tb/``, ``constraints/``,
``eco/``, ``scripts/`` and ``tools/`` equal those of the release commit. The run ``reset_window`` on release 1.1's sources (run B1, ``make
bench-window-1.1``) ran on commit ``8ace000``, whose sources of release
1.1 and whose bench run equal the release commit's.

Release 1.3
-----------

Release 1.3 changes no RTL. Its bench patch ``eco/reset_cases.patch``,
applied after release 1.2's to a copy in ``build/eco/cases_src``, adds two
runs written from the interface reference: ``pickup``, which measures at
the ports when a table write held through a core reset is taken, and
``reset_cases``, one section for each outcome of the reset table that had
no case of its own (A1, A6, B5, E1, E2, E3 and E5). Cases, runs and
results are in ``runs/bench_1_3.rst``. ``make bench-1.3`` runs release
1.2's ten runs and the two new ones in Verilator and ``make
bench-four-state-1.3`` in the four-state simulator. Release 1.2's runs and
sections A1, A6, B5, E3 and E5 pass in both. ``pickup`` and sections E1 and
E2 fail on listed miss H1. ``make bench-faults-1.3`` applies six broken
copies of the RTL (``tests/cases/reset_cases_faults``), and each is refused
by the runs and sections it lists.

The held-write count of ``reset_window`` differs between the simulators
(69 in Verilator, 68 in the four-state simulator) because each draws its
own clock phases from the same seed. Given Verilator's phases, the
four-state run gives the same counts and event times.

What release 1.3 ran
--------------------

The clean-checkout run C6 (``runs/release.rst``) ran, on the filled
partition and the filled top, every check of the sign-off command that C4
ran, with ``[decks] density = true`` and the extra rules at both levels,
and ``frozen`` comparing each level with its start (release 1.0's
partition, release 1.2's top). It then ran every own check, the flat
timing on the filled parasitics among them (``check-fill-timing``), and
the generated tables. The bench runs of release 1.3's patch ran in the
working build (``runs/bench_1_3.rst``) and are not part of ``make
signoff``.

Release 1.4
-----------

Release 1.4 adds clock gates to the RTL and changes no function: every
register holds release 1.3's value at every edge. Its sources are release
1.3's copy with three patches (``build/eco/power_src``). The bench patch
``eco/reset_pickup.patch`` corrects the host-reset cut-off of the reset
table (finding H1) and adds eight cases at both ends of it, so
``pickup`` and ``reset_cases`` pass (``runs/bench_pickup.rst``). The RTL
patch ``eco/power_gating.patch`` holds the gates. The bench patch
``eco/gate_checks.patch`` adds, under the define ``GATE_CHECKS``, clock-gate
checks in each partition: each "next value differs" group holds the next
value of the edge before, such a gate never opens when nothing changes, and
the sequencer's gate never opens while its group is idle. They look into
the RTL by name, so they run on the RTL alone, in ``make
bench-four-state-power``, which is a CI step and part of ``make signoff``.
They were written for two survivors of the partition's mutant run in the
enable logic, which each fails when planted by hand. Sign-off does not run
them, a listed miss (Known weaknesses), so both stay survivors in its
figures.

The sign-off bench of both levels runs all twelve runs of release 1.3
(release 1.2's ten, ``pickup`` and ``reset_cases``). Before the symbol
sequencer's gates were left out, the gated RTL failed 9 of the 12 runs in
Verilator with any other gate of the top, while the four-state simulator
passed all 12 and its register traces equalled release 1.3's at every
step. Each top unit's gates alone and every pair without the sequencer
passed in Verilator (design review, G1).

What release 1.4 ran
--------------------

The working-build run S7 (``runs/power.rst``) and the clean-checkout run
C7 (``runs/release.rst``) ran every check of the sign-off command at both
levels of release 1.4, with density and the extra rules, ``frozen``
keeping ports, pins, pin order and outline against release 1.0's
floorplans and the power goals. They then ran every own
check and the generated tables on release 1.4's build. The proof of the
gated netlists against release 1.3's RTL (``make equivalence-power``) was
run at both levels and fails at both, as the power record says.

Release 1.5
-----------

Release 1.5 adds ``eco/host_access_cases.patch`` (the tests
``table_order`` and ``host_reset_payload``) and the RTL patch
``eco/host_access.patch`` to release 1.4's sources. The two tests build
only under the define ``HOST_ACCESS_CASES`` and run in the four-state
simulator, with the clock-gate checks. ``make bench-unmended`` runs them on
the sources without the RTL patch and passes only if both tests fail there
(they fail with 59 and 18 errors). Sign-off's bench runs release 1.4's
twelve runs. Release 1.5's changed top's
sign-off configuration, ``riverbed_cpc_access``, runs them on release
1.5's RTL and its gate-level runs on the changed top's netlist, and its
``equiv`` and ``rtl`` checks compare that netlist with release 1.5's RTL;
in ``rtl``, 20 of its 11,191 compare points, the multiplier terms
``u_cross_aiding.term[*]``, rest on random cycles, not on proof.

Release 1.6
-----------

Release 1.6 adds ``eco/table_order_cases.patch`` (the write-then-read cases
of ``table_order`` and its corrected two-access expectations) and the RTL
patch ``eco/table_order.patch`` to release 1.5's sources
(``build/eco/order_src``). ``make bench-host-access`` runs both host-access
tests on release 1.6's sources, and ``make bench-before-order`` runs
release 1.6's tests on release 1.5's RTL, where it passes only if
``table_order`` fails its write-then-read cases (all ten fail there, holding
the bus for up to 1,039 cycles). It was seen to refuse the mended RTL, on
which those cases pass. ``make bench-unmended`` stays on release 1.4's RTL
with release 1.5's tests. ``make bench-four-state-order`` runs the twelve
runs of the bench on release 1.6's sources with the clock-gate checks.
All four targets are CI steps and part of ``make signoff``. The top's
sign-off configuration, ``riverbed_cpc_order``, runs sign-off's bench on
release 1.6's RTL and its gate-level runs on the changed top's netlist,
and its ``equiv`` and ``rtl`` checks compare that netlist with release
1.6's RTL; in ``rtl``, 20 of its 11,215 compare points, the multiplier
terms ``u_cross_aiding.term[*]``, rest on random cycles, not on proof (run
C12). The top's mutant run left one new survivor, the hold synchronizer's
output never reset, which no port sequence shows (``runs/mutants.rst``).

Known weaknesses
----------------

* The host-access tests are not in sign-off's bench, so its mutant and
  coverage figures do not count them. In the one process that runs every
  test, they made sign-off's Verilator build of the bench take 23 minutes
  instead of 7 (the first partition run of S8), and ``tb/bench.mk``'s
  build at ``-O1`` had not finished after an hour.
* The clock-gate checks are not run by sign-off: its mutant run flattens
  each level through Yosys, where only the ports, the memories and the kit
  cells keep their names, so the checks' names into the partition do not
  resolve and the extra bench does not build. A version on bound probes at
  the gate cells and SRAMs was elaborated in both builds, but its C++
  build had not finished after 66 minutes, and it was not run. The
  checks run in the four-state simulator in CI and in ``make signoff``.

* The RTL's assertions (the recursion bound in the partition and the
  lockstep and ordering checks at the top) are checked only once a reset has
  been seen, by a flag that starts at 0 and that only the assertions read
  (synthesis drops it; both netlists are unchanged). Before that flag they
  fired from random starts: 9 of 12 seeds of the ``resets`` run, and every
  gate-level run of the top's whole sign-off run on commit ``c5dde66`` from
  two of its three random starts and from all ones, at the partition's
  recursion-bound check. With the flag, the ``resets`` run passes from
  seeds 1 to 12. Nothing is checked by these assertions before the first
  reset.
* The IR-drop check judges the workload's measured window (70 us of the
  355 us run), whose power is about three times the whole run's average
  that sign-off uses, and its grid model gives two to four times the
  sign-off drop on the same activity. Both make it the more pessimistic
  figure. In its model the top's worst spot is set by the strip's own
  cells, and the partitions' power does not move it, because each copy is
  fed directly from the TopMetal2 pins.
* The own timing sessions read the layout flow's extraction and pick the
  port budgets' reference registers from it, so their per-level slacks
  differ from sign-off's by up to 0.12 ns (runs/paths.rst, Against
  sign-off). Sign-off's figures are the ones signed off.
* Review finding Q3 (design review, Release 1.1) is a fault of releases
  1.0 and 1.1: a write whose address phase falls in the 40 to 60 ns
  between the core reset state leaving for the ``hclk`` side and
  ``rst_n`` reaching the core registers is answered OKAY and lost. The
  run ``reset_window`` shows it on release 1.1's sources and passes on
  release 1.2's (section Release 1.2).
* In release 1.1 the ``queue_level`` run judges a read against every
  cycle in which the ``clk`` side may take it, since the ports do not show
  when a report is accepted; the level's exact value in a given cycle is
  checked only where aimed accesses have fixed that cycle.
* Skew is measured as the spread of late arrivals, without the spread
  between early and late derates.
* Release 1.3's bench cases (section Release 1.3) give each outcome of
  the reset table a case of its own but one: a loop-state update made by
  a window between the two applications of a write (finding B5) cannot be
  reached from the ports, since no window can start that soon after a
  core reset.
* Finding H1 (design review, Release 1.3 change) is corrected in the
  specification for release 1.4; release 1.3's runs, which keep the old
  figure, still fail ``pickup`` and sections E1 and E2 and stay in.
* The bench cases of release 1.3 are not part of the sign-off bench of
  release 1.3, which runs release 1.2's ten runs; they run in
  ``make bench-1.3`` and ``make bench-four-state-1.3``.
* Release 1.4's gates are seen to pass in Verilator, whose order for the
  processes of two gated clocks of one edge is not the standard's; with
  the symbol sequencer's gates it gave wrong results. A later gate can
  meet the same fault in that simulator (design review, G1).
* The four-state simulator takes a rise of a gated clock from 0 to X as
  an edge, so a gate with an unknown enable loads there, where the netlist
  might not (design review, G9).
* The capture gates rest on an SRAM's read data changing only after a
  read, which only the kit's model shows (design review, G10). With the
  test enable on ``test_mode``, scan capture never exercises a gate's
  enable logic (G11).
* The top's mutant run leaves a survivor in the partition's prefetch gate
  (``!reset_n`` inverted in its enable): the gate then opens in every cycle
  out of reset, which the function does not show. The clock-gate checks do
  not cover the prefetch gate or any top gate.
