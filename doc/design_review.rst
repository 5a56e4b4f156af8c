Design review
=============

The plan was reviewed against the requirements before design work began,
by reviewers who had no part in it and worked concrete cases through it. A
second review of the plan gave cases C1 to C4. Each finding that held is
listed with its failing case, its severity, the fix now in the
specification, and the test or run that covers it. A fix that changed the
architecture was reviewed again in the same way, and the result is in the
last table.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A loop-state write placed in a free cycle inside the window is
       overwritten by the loop's own write-back of the same word, and a gain
       changed mid-window mixes two values in one symbol.
     - serious
     - Gains and enables are shadowed at each start. Table accesses run only
       outside the top window and are used from the next symbol.
     - bench run ``tables``
   * - R2
     - Partitions released from reset a cycle apart, or one lost start
       strobe, leave one partition a symbol behind the others for good.
     - serious
     - One synchronizer feeds every reset net through equal pipeline stages.
       A partition keeps only its newest full bank. The sequencer starts
       only when all four banks are full within 255 cycles, and otherwise
       drops every pending bank.
     - bench run ``drops``
   * - R3
     - A reset of one clock domain during a crossing transfer leaves the
       handshake hanging, replays the last transfer, or corrupts its payload.
     - serious
     - Reset states are exchanged between the domains. Crossing accesses get
       ERROR during a core reset, the ``clk`` side drops requests during a
       host reset, payload registers have no reset, and the four-phase
       handshake restarts only with both sides idle. Minimum reset lengths
       cover the round trip.
     - bench run ``resets``
   * - R4
     - Antennas leaving the discriminator two cycles apart, or an extra
       register in the aiding path, put antenna 0's update beyond the
       9-cycle recursion bound.
     - serious
     - A track's four correlations enter the discriminator in consecutive
       cycles, the partition sends the sum of its four errors, and the final
       stage writes from the ``aid_in`` register directly. Every antenna
       takes 8 cycles.
     - assertion in ``loop_filter`` on every (track, antenna); model check
       of the symbol of each common term in every bench run
   * - R5
     - A 60 um snapshot corridor is 90% full for 4.3 mm, and columns at 1/6,
       1/2 and 5/6 of the width sit over the partitions' port channels.
     - serious
     - A 100 um corridor, bus pins spread over the whole west and east
       edges, columns at about 0.45, 1.5 and 2.9 mm, and a placement
       blockage outside the columns.
     - top global route; floorplan check script
   * - R6
     - TopMetal2 runs parallel to the rails, so a top grid of TopMetal2 alone
       reaches no cell in the strip.
     - serious
     - The strip has its own TopMetal1 straps down to its rails.
     - top placement with every supply connected; sign-off grid check
   * - R7
     - With more than 4 words per report the single-port queue grows in
       every track slot and drops reports with ``report_ready`` high.
     - medium
     - A report is 4 words. The figure is measured at the report port.
     - bench run ``workload``
   * - R8
     - A 64-bit word behind a 32-bit bus: a half write rewrites the other
       half, and two half reads across a window start return halves of two
       symbols.
     - medium
     - Two holding registers. A high-half write commits the word, a low-half
       read captures it. Sub-word accesses get ERROR.
     - bench run ``tables``
   * - R9
     - The combiner takes two phases a cycle while partitions send four, and
       falls behind every track.
     - medium
     - The combiner takes four phases a cycle into a 16-entry track
       register.
     - bench run ``workload``
   * - R10
     - Subband 0's calibration is loaded during the previous symbol, so the
       first symbol after reset uses reset values and a write reaches
       subband 0 a symbol late.
     - medium
     - Subband 0 is loaded after each start into a double-buffered set.
     - bench run ``tables``
   * - R11
     - The carried loop state (about 24 words) was not counted.
     - medium
     - Only the fields that the final stage needs are carried, and the cost
       is counted at trial synthesis.
     - trial synthesis record
   * - R12
     - At the first outline about 23 um2 remain per cell before scan, tree,
       hold and repair cells.
     - minor
     - The outline is sized from the scan-inserted trial synthesis plus
       about 8% for layout cells.
     - utilization of the placed partition
   * - R13
     - A snapshot valid register gated by its own valid holds 1 after one
       beat, and the later stages replay it.
     - minor
     - Valid registers run on the ungated clock. Data registers are enabled
       by the previous stage's valid.
     - the snapshot check of every bench run
   * - R14
     - A counter of samples refused during reset is itself held in reset.
     - minor
     - Samples offered during reset are lost without a count.
     - bench run ``resets``
   * - R15
     - The cycle table left out the start handshake and the combiner.
     - minor
     - Both added, about 578 cycles against 800.
     - ``FIGURE symbol_cycles``
   * - R16
     - Gating the whole datapath outside the window also stops table access
       between windows.
     - minor
     - Configuration and SRAM access paths run on the ungated clock.
     - bench run ``tables``
   * - C1
     - A dropped symbol leaves every oscillator one symbol behind, so a
       locked track at 0.1 cycle per symbol shows 36 degrees of error on all
       16 antennas, and the common term spreads it.
     - serious
     - Each start carries the gap count, and the predictor advances every
       track by that many symbols.
     - bench run ``drops``
   * - C2
     - With a synchronizer on ``hresetn``, the first transfer after its
       release is ignored by a slave still in reset and answered OKAY.
     - serious
     - ``hresetn`` is released synchronously by the fabric, as AHB does, and
       resets the slave directly with recovery and removal checks.
     - bench run ``resets``; recovery and removal in sign-off timing
   * - C3
     - Loading a track takes 32 AHB writes, so a start often falls inside
       the load and the common term mixes the old and new UE's states.
     - serious
     - A track enable per track, shadowed at each start. A disabled track
       is not written, gives no report and adds nothing.
     - bench run ``enable``
   * - C4
     - An asynchronous core reset that clears SRAM address and enable
       registers inside the macro's hold window can disturb another word.
     - serious
     - The core reset is synchronized on assertion as well as release, so
       SRAM inputs change only just after a clock edge and their hold checks
       cover the reset. The tables keep their contents through a core reset.
     - sign-off hold on SRAM inputs; bench run ``resets``

Finding not taken
-----------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Reason
   * - A flat clock insertion of 4 ns leaves the report and snapshot outputs
       0.4 to 0.6 ns short of their budgets.
     - Port budgets count from the mean clock arrival at the registers, so
       insertion cancels. What remains is each port register's offset from
       that mean, which the clock plan keeps small and sign-off's clock
       check bounds.

Changes to the architecture
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Change
     - Case worked through it
     - Result
   * - ``rst_n`` synchronized on assertion (C4)
     - ``rst_n`` falls 0.3 ns after an edge: nothing changes until the
       synchronizer passes it two edges later, and the five reset nets
       assert together three edges after that. The release is unchanged.
       The minimum length grows by the two assertion cycles, and the clock
       must run during reset.
     - held; minimum length 16 cycles
   * - ``hresetn`` without synchronizer (C2)
     - ``hresetn`` rises just after edge 0 and a NONSEQ is on the bus at
       edge 1: the slave is out of reset at edge 1 and records it. An
       asynchronous assertion clears the slave at once, which AHB allows.
       The crossing payload has no reset, so an assertion during the
       ``clk`` side's capture cannot change it.
     - held
   * - gap count on each start (C1)
     - Quad 1 loses symbol n: the other three age out and are dropped, the
       gap count becomes 2, and symbol n+1 is derotated with phase + 2 freq.
       Fifteen or more drops in a row saturate the count, and the host is
       expected to reload tracks after such an outage.
     - held
   * - track enables (C3)
     - Track 5 disabled, loaded over two windows, then enabled: the start
       after the enable write uses the new state on all 16 antennas. An
       enable write racing a start is used by that start or the next, never
       by half of it.
     - held

Release 1.1 change
------------------

The ``QUEUE_LEVEL`` change was given, with the requirements and nothing
else, to a reviewer who had no part in it. The reviewer worked the level at
a full queue with drops, a write meeting an accepted report and a taken
word, each reset alone in mid-traffic, the crossing's hold-still rule for
the new read data, scan and clocking of the new flops and the ECO's place
in the strip, partly in simulation of the report queue, engine, slave and
crossing with simple stand-ins for the SRAM and synchronizers.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - Q1
     - The drop rule counts SRAM words alone. A report accepted at level 63
       (252 words stored, 3 held) raises the level to 64; two words taken
       in write cycles bring it back to 63 with 253 words stored, and the
       next report is dropped while both fields read 63.
     - medium
     - The interface reference states the rule: a report arriving at 62 or
       less is always kept, at 64 always dropped, and at 63 kept only if at
       most 252 of the level's words are in the SRAM.
     - interface reference, Queue level; bench run ``queue_level`` (backlog
       with drops)
   * - Q2
     - ``rst_n`` falls after the ``clk`` side has taken a read and raised
       its acknowledge. The slave sees the acknowledge before the core
       reset state and answers OKAY with the values read before the reset,
       where the reset table said ERROR.
     - medium
     - The reset table states that such a read completes OKAY with the
       values of the cycle in which it was taken. The behaviour is that of
       release 1.0.
     - interface reference, Resets
   * - Q3
     - ``rst_n`` reaches the core registers 3 ``clk`` cycles after the core
       reset state leaves for the ``hclk`` side, whose synchronizer takes
       40 to 60 ns. A write whose address phase falls in between is answered
       OKAY and lost, so a transfer is accepted while the logic behind it is
       in reset.
     - serious
     - Not fixed in release 1.1. Fixed in release 1.2 (specification,
       Release 1.2 change): the reset nets follow ``rst_n`` by 15 cycles,
       and a table write answered OKAY is held through a core reset; see
       Release 1.2 change below.
     - closed in release 1.2: bench run ``reset_window`` fails on release
       1.1's sources (run B1, 69 of 588 ``rst_n`` and 3 of 168 ``hresetn``
       cases) and passes on release 1.2's in the clean-checkout run C4
       (sign-off ``bench``) and in the four-state simulator (run P1)
   * - Q4
     - The new ``queue_high_water`` flops load the request payload in the
       idle state on the synchronized request. Left out of the payload
       exception, the path is timed as an ordinary ``hclk`` to ``clk`` path
       and fails; under the whole-clock end of release 1.0 it would have
       been excepted without notice.
     - serious
     - The payload exceptions end on named registers, and the change's
       constraints add ``u_config_engine.queue_high_water*`` with the same
       reason.
     - ``make exception-reach`` on the changed layout; sign-off timing
   * - Q5
     - The fan-in cones of ``read_data`` reach the partitions'
       ``cfg_rdata`` pins, so the ECO re-places gates on paths whose port
       budgets and flat timing were closed in release 1.0.
     - medium
     - Nets of the new cones that equal nets of the start are taken from
       the start database, proved equal by a solver, so that only the
       changed gates are copied. The changed top is judged by sign-off's
       timing with the partition's views, by flat timing over both levels,
       and by the port-budget table.
     - sign-off of the changed top; flat timing; port-budget table
   * - Q6
     - A read 27.8 ns after the core leaves reset is answered ERROR, so
       "the first read after the core reset ends" could not return 0.
     - low
     - The table names the first read after ``STATUS`` bit 0 reads 0.
     - bench run ``queue_level``
   * - Q7
     - The definition of the level left out words read from the SRAM but
       not yet in the output stage, and the plan gave the output stage as
       two registers but counted three words.
     - low
     - Both documents count every word of an accepted report not yet taken
       from the port, with ``held`` covering the read in flight, the
       capture register and the two output registers.
     - interface reference and plan, Report queue
   * - Q8
     - A 10-bit sum whose top and low bits were unused raised a lint
       warning that release 1.0 did not have.
     - low
     - The level is computed in one 9-bit expression.
     - sign-off ``design`` check

Release 1.2 change
------------------

The fix of Q3 went through five rounds. Each round's fix, with the
requirements and nothing else, went to a fresh reviewer who had no part in
it, and who worked the cases of the table below in simulation of the slave,
crossing and reset pipeline with a stand-in for the configuration engine.
The first fix held a table write through a core reset and posted every
write answered OKAY (round A). The second added the one-cycle posting
stage, held every request through a host reset alone and cleared it when
both resets overlap (round B). The third added the lead of the reset nets
as a filter of short ``rst_n`` pulses and the settling count (round C).
The fourth made the lead a plain delay and cleared the request in
``shift`` (round D). Round D showed that a request held through a host
reset survives from an unknown state, so the fix now in
``eco/reset_hold.patch`` gives ``request`` and ``posting`` their
asynchronous ``hresetn`` reset again, and a host reset withdraws a
request as in release 1.1. Round E reviewed that form: with a core reset
alone every write answered OKAY was carried out, in 234 cases of a write
around the arrival of the reset state and 135 of short and back-to-back
core resets. Its findings E1 to E5 concern outcomes that the reset table
gave loosely when a host reset follows a core reset or meets a write still
in the engine. The table was reworded for each; the RTL did not change
after round E.

.. list-table::
   :header-rows: 1

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - A1
     - A table write taken by the ``clk`` side during a window, then a host
       reset, then a core reset that does not overlap it: the write is
       lost while ``STATUS`` reads 0. Release 1.1 has it too.
     - serious
     - Round B held the request through a host reset alone. Round D showed
       that hold to be unsafe (D1), so the case is now an outcome of the
       reset table: each reset acts by its own row, and the core reset
       drops a write that the ``clk`` side took but the core had not
       finished.
     - reset table (``both`` row); ``reset_cases`` section A1 (release 1.3), passing
   * - A2
     - After a host reset the next write is posted while the ``clk`` side
       still holds the abandoned one, and is lost on a second host reset.
     - medium
     - As A1: a host reset drops a write whose request it clears before
       the ``clk`` side takes it.
     - ``reset_window`` part 2 (host reset in each cycle of a transfer)
   * - A3
     - With ``hresetn`` as data at the request, a host reset falling at the
       posting edge can raise the request over a payload taken in part.
     - medium
     - ``hresetn`` is no longer data at the request: it resets ``request``
       and ``posting`` asynchronously, and holds them low while it is low.
     - sign-off ``crossings``
   * - A4, B1
     - At power-on with ``hclk`` stopped, or with ``hresetn`` released
       before the slave sees ``core_busy``, the unknown request is never
       cleared and a random write can follow.
     - serious
     - As A3: ``hresetn`` alone clears the request from any state, and the
       overlap rule of rounds B to D is gone.
     - the four-state run of the bench
   * - A5
     - A read acknowledged before the core reset could return read data that
       the reset cleared.
     - none
     - Not a fault: the engine's read data register has no reset.
     -
   * - A6
     - A low half answered ERROR in a core reset, then a high half answered
       OKAY, commits the older low half.
     - medium
     - Not changed. The interface reference, Resets, states that the
       holding register keeps the last low half answered OKAY and that
       software which sees an ERROR writes both halves again.
     - reasoning only; ``reset_cases`` section A6 (release 1.3), passing
   * - A7, B7, C6
     - The reset table's read row, ``STATUS`` timing (up to 94 ns to read
       1) and the ``STATUS`` bit 0 wording did not match the design.
     - minor
     - Reworded in the release 1.2 reset table: six ``hclk`` cycles.
     - ``reset_window``
   * - A8, C3
     - The request and ``posting`` had no asynchronous reset, so the shift
       text was wrong, and after scan a host reset alone could carry out a
       write left by scan.
     - medium
     - As A3: both have their ``hresetn`` reset, which ``shift`` takes from
       the port directly, as it does for every other register.
     - sign-off ``crossings``; scan shift simulation
   * - B2
     - A host reset falling as the core leaves reset, while the slave still
       sees ``core_busy``, found the ``clk`` side already starting the held
       write: two outcomes.
     - medium
     - The ``clk`` side starts no request for 15 cycles after a core reset,
       so a held table write is taken 30 to 33 cycles after ``rst_n``
       rises, and a host reset drops it only before that.
     - reset table; no bench case of its own
   * - B3
     - The slave accepted a transfer after the core reset reached the logic
       behind it, since ``core_busy`` led the reset nets by 2 cycles and the
       slave sees it 20 to 60 ns later. Release 1.1 has it too; this is Q3
       itself.
     - medium
     - The reset nets assert 12 cycles after ``core_busy`` rises.
     - ``reset_window`` part 1
   * - B4
     - A write that waited for the crossing raises its request at the edge
       of its OKAY, one edge earlier than the host-reset row said.
     - minor
     - The row names the payload's edge.
     - ``reset_window`` part 2
   * - B5, C7
     - A table write can be applied twice across a reset, and the second
       write can undo a window's loop-state update.
     - minor
     - Across a core reset, stated in the release 1.2 reset table. A host
       reset no longer restarts a request, so it applies no write twice.
     - reset table; ``reset_cases`` section B5 (release 1.3), passing but for the loop-state update between the two applications, which the ports cannot reach
   * - B6, C5
     - ``hresetn`` was data at the request; its assertion is asynchronous
       there too, and a metastable request could meet a read on the bus.
     - minor
     - As A3.
     - sign-off ``crossings``
   * - C1, C2, C4
     - A ``rst_n`` pulse shorter than the filtering lead raised
       ``core_busy`` without a reset, so the ``hclk`` side dropped a request
       that the ``clk`` side kept, and its acknowledge answered a later
       request.
     - serious
     - The lead is a plain delay of both edges, so every low sample of
       ``rst_n`` resets the core.
     - round D worked short and back-to-back core resets through the plain
       delay and found no fault
   * - D1
     - From an unknown state the request was cleared by neither reset
       alone, nor by both at their minimum lengths in 53 of 100
       alignments, and a write that no host issued was carried out (a
       ``TRACK_ENABLE_LO`` write after ``hresetn`` alone).
     - serious
     - ``request`` and ``posting`` are reset by ``hresetn`` again. A host
       reset withdraws a request that the ``clk`` side has not taken, as
       in release 1.1; only a table write is held, and only through a
       core reset alone.
     - sign-off ``crossings``; the four-state run of the bench
   * - D2
     - Whether a write survived a host reset depended on a window that the
       ports do not show (``core_busy`` seen at the ``hclk`` side).
     - medium
     - Gone with D1. The host-reset row now turns on a ``clk`` edge between
       the rise of the request and the fall of ``hresetn``.
     - ``reset_window`` part 2
   * - D3
     - ``hresetn`` was data at ``request``, a path that is neither a
       recovery arc nor a synchronized crossing. Sign-off's ``crossings``
       check of the round D layout failed on it.
     - minor
     - Gone with D1.
     - sign-off ``crossings``
   * - D4
     - Three statements were wrong: every write answered OKAY carried out,
       the 106 ns bound of the clear, and ``shift`` reaching every
       register.
     - minor
     - The first two are gone with D1; the third holds again.
     - specification and interface reference
   * - E1
     - A write answered OKAY after a core reset, then a host reset two or
       three ``clk`` edges after its request rose: the ``clk`` side was still
       settling and took nothing, so the write was lost, where the host-reset
       row said it was carried out.
     - medium
     - The row now turns on the ``clk`` side taking the request, and says
       when it is not idle (16 cycles after a core reset, or while it
       finishes an abandoned access).
     - reset table; ``reset_window`` part 2 covers an idle ``clk`` side; ``reset_cases`` section E1 (release 1.3), failing on a few cases, finding H1 below
   * - E2
     - A table write held through a core reset, then a host reset 1 to 27
       cycles after ``rst_n`` rose, with no overlap: dropped, where the
       table-write row said carried out.
     - medium
     - The table-write row gives the pickup time (30 to 32 cycles after
       ``rst_n`` rises) and drops the write on a host reset before it.
     - reset table; ``reset_cases`` section E2 and ``pickup`` (release 1.3), failing on one case each, finding H1 below
   * - E3
     - A table write taken by the ``clk`` side and abandoned by a host reset
       reads ``STATUS`` bit 1 as 0 while it waits in the engine, and a later
       core reset drops it.
     - medium
     - Not changed in the RTL; the host-reset row states both. A busy bit
       from the ``clk`` side would need a new synchronizer and a further
       change of both domains.
     - reset table; ``reset_cases`` section E3 (release 1.3), passing
   * - E4
     - The first access after a core reset starts 16 cycles after the core
       leaves reset, not 15.
     - minor
     - The specification and the table say 16.
     - ``reset_window`` part 1
   * - E5
     - A table write applied twice was defined by an acknowledge that the
       ports do not show.
     - minor
     - The table names the window: the engine finishing the write in the
       last three cycles before the reset nets assert.
     - reset table; ``reset_cases`` section E5 (release 1.3), passing

Release 1.3 change
------------------

The fill plan (specification, Release 1.3 change) went, with the
requirements and nothing else, to a fresh reviewer, who worked through it a
density window across a partition edge and its channel, the corner of an
SRAM, the densest and emptiest windows and layers of the layer density
table, the top's worst setup path and the flat worst hold path. The plan
reviewed drew every metal as 4 um squares cut to the free area, TopMetal
as 9 um columns, and bounded fill's timing by grounded plates. Each
finding changed the plan as below, and the table names the run of release
1.3 that shows it.

.. list-table::
   :header-rows: 1

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - TopMetal fill columns cut only by straps run the whole height of a
       channel, past the kit's 10 um maximum filler width, which the deck
       takes on each shape's extent (TM1Fil.a1, TM2Fil.a1).
     - serious
     - Tiles of 9 by 9 um, and 9 by 8.8 um in the lanes.
     - sign-off ``drc`` with the extra rules at both levels
   * - F2
     - Metal pieces of 0.6 to 1.0 um and the narrow arms of cut squares
       break the kit's 1.0 um minimum filler width (M1Fil.a1 to
       M5Fil.a1); the first run showed 74,969 such shapes and 490 notches under
       0.42 um (MnFil.b).
     - serious
     - Every fill shape is the largest rectangle of its piece, at least
       1.0 um wide (5 um on TopMetal).
     - sign-off ``drc`` with the extra rules at both levels
   * - F3
     - With 0.5 um margins, TopMetal fill of the two levels stands 1.0 um
       apart at a partition edge, under the kit's 3.0 um (TM1Fil.b,
       TM2Fil.b).
     - serious
     - TopMetal fill keeps 3.1 um inside every outline at both levels.
     - sign-off ``drc`` of the assembled block
   * - F4
     - The SRAM keep-out read as a 6 um band only, which would fill the
       macro's inside on Metal1 to Metal4.
     - serious
     - The plan says that the SRAM outline grown by 6 um is kept clear,
       inside included, as the script already did.
     - sign-off ``drc`` and ``lvs`` at both levels
   * - F5
     - A bound that raises every net moves launch and capture clocks
       together and hides skew; the top's hold to ``scan_out[17]``
       (+0.023 ns) was left out.
     - serious
     - The bound was replaced by extraction of the filled database, which
       gives each branch its own fill. Sign-off's timing and clock checks
       and flat timing run on it.
     - sign-off ``slack`` and ``clocks`` at both levels;
       ``make check-fill-timing``
   * - F6
     - Densities after fill were not computed, so the 60% maximum and the
       35% minimum were unproven.
     - medium
     - Densities of each level and the assembled block are generated from
       the filled GDS.
     - sign-off ``drc`` with density; the layer density tables
   * - F7
     - The TopMetal2 lanes of the partition rest on a typed offset, and a
       fill shape over a strap is reported by no spacing rule and merges
       into the strap's net in LVS.
     - medium
     - The top's fill stage fails on any fill shape that touches a drawn
       shape of its layer in the assembled GDS.
     - the top's fill stage; the check refused a shifted lane
   * - F8
     - Long strip and snapshot wires gain the most fill, and the hand-off
       parasitics left fill out.
     - minor
     - Extraction of the filled database covers every net, and the filled
       SPEF is handed off.
     - ``make check-fill-timing``; hand-off views
   * - F9
     - The plan's reason for not using the kit's generator was wrong (it
       places 3.5 um squares first, not only 1 um ones).
     - minor
     - Reason corrected: it fills only inside a seal ring and knows none of
       the keep-outs.
     - specification text
   * - F10
     - An ECO's own sign-off would not repeat fill or its timing.
     - minor
     - The fill stage runs on an ECO's routed result, and the release's
       sign-off configuration with density and frozen judges it.
     - the chain of ``make signoff``

The bench cases of release 1.3 (``eco/reset_cases.patch``, runs
``pickup`` and ``reset_cases``, ``runs/bench_1_3.rst``) give every outcome
of the reset table that had none a case of its own, and measure at the
ports when a table write held through a core reset is taken. They found
one miss, which stays in as listed.

.. list-table::
   :header-rows: 1

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - A host reset falling 29.0 to 30.0 ``clk`` cycles after ``rst_n``
       rises leaves a held table write, or a write posted as the core leaves
       reset, carried out, where the reset table says that a host reset
       before the pickup (30 to 32 cycles) drops it. The ports place the
       pickup at 29 cycles in both simulators: the ``clk`` side starts the
       write at the 31st edge, but sees ``hresetn`` through a two-stage
       synchronizer, so a fall in the two cycles before no longer withdraws
       it.
     - minor: it spans one cycle, errs towards a write carried out, and
       no write that the table calls carried out is lost
     - Specification corrected after release 1.3, with the RTL unchanged:
       the reset table of the interface reference (Resets, the table-write,
       ``hresetn`` and both rows, and the new section Host reset after a
       core reset) and the specification's Release 1.2 change (its last
       bullet and the reset table of release 1.2). A host reset drops a
       held write if it falls before the 29th ``clk`` edge after ``rst_n``
       rises, 28 to 29 cycles after the rise. The 29 to 31 cycles first
       proposed here are too late when ``rst_n`` rises just before a
       ``clk`` edge, where a fall at 28.35 cycles leaves the write carried
       out.
     - ``pickup``, with eight cases at both ends of the cut-off, and
       ``reset_cases`` E1 and E2 on the corrected figure, in Verilator and
       the four-state simulator, and the six broken copies (Bench record
       of the corrected host-reset cut-off). Release 1.3's runs keep the
       old figure and fail as listed

Release 1.4 change
------------------

The power plan (specification, Release 1.4 change) went, with the
requirements and nothing else, to a reviewer who had no part in it. The
reviewer worked through a configuration write in the cycle a window
starts, a spectrum write group across a symbol boundary, a report-queue
word written and read in one cycle, scan shift through a gated group, a
reset of each domain with the gates closed, the deepest gated leaf against
the shallowest snapshot flop, the enable budget and the power arithmetic.
A spectrum write group across a symbol boundary and the enable budget
(about 7 ns at a leaf gate, 2.2 ns from a partition port) gave no fault.

.. list-table::
   :header-rows: 1

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - A host write taken through the configuration engine's request gate
       at the edge at which the window starts, so that the shadow gates
       open on ``start``: the shadow must take the old gains. Two gated
       clocks of one edge feed each other here, and the sign-off simulator
       orders such processes as it likes; with the symbol sequencer's gates
       it gave wrong report words in 9 of 12 runs.
     - serious
     - The RTL follows the standard's scheduling, in which every gated
       clock of an edge rises before any register of that edge updates;
       the four-state simulator's register traces equal release 1.3's at
       every step in all 12 runs. The symbol sequencer's gates are left out
       of release 1.4, since the sign-off bench runs in the other
       simulator. That simulator's order for the remaining gates is not
       proved, only seen to pass; it stays a listed weakness.
     - sign-off ``bench``, ``gatesim``, ``coverage`` and ``mutants`` at
       both levels; the four-state runs
   * - G2
     - The partition's insertion grows by 0.3 ns, and the top balances its
       registers to the partition pins, so the report and snapshot-bus
       outputs lose that much, and the plan gave no flat skew, hold or
       port figure.
     - serious
     - The flat timing, skew and insertion of release 1.4 are measured at
       both corners in both modes and compared with release 1.3's in the
       power record; the port budgets are regenerated.
     - sign-off ``slack`` and ``clocks`` at both levels;
       ``make check-flat-timing``, ``check-clock-tree``
   * - G3
     - The chip's timing view of the block would go stale, since port
       arcs move with the insertion.
     - minor
     - The partition's and the top's Liberty views are written again, from
       the filled parasitics of release 1.4. Only the LEF abstract is kept:
       ports, pins, pin order and outline equal release 1.0's floorplans,
       which releases 1.1 to 1.3 kept.
     - sign-off ``frozen`` at both levels
   * - G4
     - The plan's text named the configuration engine's write data among
       the "differs" enables, where a host payload would reach a gate's
       latch.
     - minor
     - The text was wrong: that enable is the combiner's calibration write
       data against the configuration engine's, both on ``clk``. No
       ``clk`` gate's enable is fed by an ``hclk`` register.
     - sign-off ``crossings`` at the top
   * - G5
     - The top's groups summed to 22.99 mW against 23.93, and the SRAMs are
       2.8% of the block, not under 1%.
     - minor
     - The table gives every group (hold cells 0.81 mW were missing), and
       the text says under 3%.
     - ``scripts/power_table.py`` on each sign-off run
   * - G6
     - The power-recovery stage picks cells by slow-corner slack alone and
       could leave setup, hold, slew or capacitance misses.
     - minor
     - The stage stops on any setup or hold miss at either corner of the
       extracted database; sign-off judges the result with its derates.
     - sign-off ``slack`` and ``electrical`` at both levels
   * - G7
     - The congestion note compared a trial with release 1.0 and did not
       say where the demand outside the band went.
     - minor
     - The map is taken from the final global route of release 1.4 and
       release 1.0's top, the start of releases 1.1 to 1.3; the excess
       outside the band is the strip's own routing across the die.
     - ``scripts/congestion_map.py``, routing record
   * - G8
     - The gap gate's enable ("gap port differs or start") is either
       redundant or a change of behaviour.
     - minor
     - No fault: one gate serves ``gap``, which loads every cycle from the
       port, and ``gap_step``, which loads at ``start``; the plan says so.
     - sign-off ``bench``
   * - G9
     - Resets with the gates closed: each "or reset" term uses the level's
       own synchronized reset, which is held for at least the reset's
       minimum length with the clock running. The four-state simulator
       takes a rise from 0 to X on a gated clock as an edge, so a gate with
       an unknown enable would load where the netlist might not.
     - note
     - Reset lengths are those of the reset table. The optimism of the
       four-state simulator is listed as a weakness.
     - the four-state runs; sign-off ``gatesim`` from random starts
   * - G10
     - The capture gates rest on the SRAM's read data changing only after
       a read, which only the kit's model shows.
     - note
     - Not changed: it is the macro's documented behaviour, and the bench
       passes with the kit's model. No check of it of the project's own.
     - sign-off ``bench`` and ``gatesim``
   * - G11
     - With the test enable on ``test_mode``, capture in test mode never
       sees a gate's enable logic, so the enable cones are not covered by
       scan test.
     - note
     - Not changed: the specification puts the test enable on
       ``test_mode``, as every earlier gate has it. Listed as a weakness.
     - none
