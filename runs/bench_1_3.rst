Release 1.3 bench cases of the reset table
==========================================

Release 1.3 changes no RTL. It adds bench cases for the outcomes of release
1.2's reset table (interface reference, Resets) that had no case of their
own (design review, Release 1.2 change, findings A1, A6, B5, E1, E2, E3 and
E5), and a run that measures at the ports when a table write held through a
core reset is taken. The cases are ``eco/reset_cases.patch``, which make
applies after ``eco/reset_hold.patch`` to a copy of release 1.2's sources in
``build/eco/cases_src`` (``make cases-source``). The copy's design file,
``designs/riverbed_cpc_cases.json``, lists release 1.2's ten runs and the two
new ones, twelve in all, which is the most the sign-off bench takes.

.. list-table::
   :header-rows: 1

   * - Target
     - Runs
   * - ``make bench-1.3``
     - the twelve runs in the sign-off bench's simulator, inside the copy
   * - ``make bench-four-state-1.3``
     - the twelve runs in the four-state simulator
   * - ``make bench-faults-1.3``
     - the two new runs in the four-state simulator on broken copies of the
       RTL (section Checks seen to fail)
   * - ``make bench-all-1.3``
     - the three above in turn, each also when an earlier one fails

Every case drives and reads the design's ports only. The bench now prints
the clock phases it draws (``clk phase``, ``hclk phase``) and takes them as
``+clk_phase_ns`` and ``+hclk_phase_ns``.

New runs
--------

.. list-table::
   :header-rows: 1

   * - Run
     - Cases
   * - ``pickup`` (``+seed=11``)
     - a ``CALIBRATION`` write posted in a window and held through a core
       reset of 16 cycles. Six cases read ``STATUS`` in every ``hclk``
       cycle from the rise of ``rst_n`` (back-to-back address phases).
       Forty-one cases drop ``hresetn`` at 24.00 to 34.00 ``clk`` cycles
       after ``rst_n`` rises, in quarter cycles, and read the table word
       after each. A host reset must drop the write when it falls before
       the pickup of the interface reference and must leave it carried
       out when it falls after it. The outcome must change once over the
       sweep, and the measured pickup must lie within the reference's
       figure
   * - ``reset_cases`` (``+seed=12``)
     - one section for each finding, below (``+cases=A1,E2`` runs some of
       them)

.. list-table::
   :header-rows: 1

   * - Finding
     - Cases
     - Outcome checked (interface reference, Resets)
   * - A1
     - 12: a ``CALIBRATION`` write taken by the ``clk`` side in a window,
       ``hresetn`` at its minimum length, then ``rst_n`` well before the
       window ends and with no overlap
     - ``STATUS`` reads 00 in every ``hclk`` cycle after ``hresetn`` rises,
       and the core reset drops the write: the word reads its old value
   * - A6
     - 16: a loop-state low half answered ERROR in a core reset (12) or for
       its size (4), then a high half answered OKAY
     - the low half is answered ERROR and the word reads the new high half
       over the last low half answered OKAY
   * - B5
     - 60: ``rst_n`` at ``clk`` offsets -10 to 4 from a ``CALIBRATION``
       write with the core idle, four phases each, through the cycles in
       which the engine finishes it
     - a write answered OKAY reads its own word. A write held over the
       reset reads ``STATUS`` bit 1 from the core leaving reset, keeps it
       until the pickup and clears it after, and one finished before the
       reset leaves bit 1 at 0. The sweep must meet a write that the ``clk``
       side took before the reset and that was carried out again after it
   * - E1
     - 48: a ``LOOP_KP`` write posted 0 to 2 ``hclk`` cycles after
       ``STATUS`` bit 0 reads 0 after a core reset, then ``hresetn`` one to
       three ``clk`` edges after its request rises
     - dropped when ``hresetn`` falls before the pickup, carried out when it
       falls after it (30 to 32 cycles after ``rst_n`` rises, 16 cycles
       after the core leaves reset), either within it
   * - E2
     - 40: a ``CALIBRATION`` write held through a core reset, then
       ``hresetn`` 1 to 40 cycles after ``rst_n`` rises, with no overlap
     - as E1
   * - E3
     - 12: as A1 without the core reset. Six read ``STATUS`` in every
       ``hclk`` cycle for 280 cycles and six read the word at once
     - ``STATUS`` reads 00 while the write waits in the engine, the write is
       completed at the end of the window, and a read after ``hresetn``
       returns the written word
   * - E5
     - 39: ``rst_n`` in single cycles across the end of a window in which a
       ``CALIBRATION`` write waits
     - as B5, and the outcome turns from held to finished once over the
       sweep

B5's second half, a loop-state update made by a window between the two
applications of a write, cannot be reached from the ports and is not
checked. The second application comes 30 to 32 cycles after ``rst_n``
rises, and no window can start before every sample port has sent a
symbol of 512 samples after the core leaves reset.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Command
     - Wall time
     - Outcome
   * - V1
     - ``5ffdc2a``
     - ``make bench-1.3`` in the working tree, empty bench folder
     - 3748 s, of which 4.0 s are the twelve runs and the rest is the
       simulator's build
     - release 1.2's ten runs pass, and ``pickup`` and ``reset_cases``
       fail as listed below
   * - V2
     - ``5ffdc2a``
     - V1's build, ``pickup`` and ``reset_cases`` with ``+pickup_early=29
       +pickup_late=31``
     - 2 s
     - both pass
   * - F1
     - ``5ffdc2a``
     - ``make bench-four-state-1.3``, empty folder
     - 5.6 s (4.5 s of runs)
     - as V1
   * - F2
     - ``93c16c8``
     - ``make bench-faults-1.3``
     - 8.5 s
     - the unbroken copy passes both new runs with the pickup at 29 to 31
       cycles, and each of the six broken copies is refused by every run
       and finding that it lists
   * - W1
     - ``b113d63``
     - ``make bench-all-1.3`` on V1's build
     - 18.5 s
     - exit code 2 on the listed misses, every step as in V1, F1 and F2
   * - B2
     - ``5ffdc2a``
     - ``make bench-window-1.1``, empty bench folder
     - 2160 s (build included)
     - BENCH FAIL with 117 errors, as in B1: ``rst_n alone: 588 cases, 69
       failed, 311 accesses refused, 49 table writes held over the
       reset``, ``hresetn alone: 168 cases, 3 failed``, ``both resets: 90
       cases, 0 failed``

``make bench-all-1.3`` runs the steps of V1, F1 and F2 in turn. From an
empty build folder it takes about 63 minutes (the sum of V1, F1 and F2),
nearly all of it the build of the Verilator model, whose largest generated
C++ file (17 MB) compiles on one core. With the model built it took 18.5 s
(run W1), and it exits with an error because of the listed misses below.

.. list-table::
   :header-rows: 1

   * - Run or finding
     - Cases
     - Verilator (V1)
     - Four-state (F1)
   * - release 1.2's ten runs
     -
     - pass
     - pass
   * - ``pickup``
     - 47
     - FAIL, 4 cases and the figure
     - FAIL, 4 cases and the figure
   * - A1
     - 12
     - pass
     - pass
   * - A6
     - 16
     - pass
     - pass
   * - B5
     - 60
     - pass (34 taken before the reset and carried out again after it, 17
       finished before it, 9 answered ERROR)
     - pass (33, 18 and 9)
   * - E1
     - 48
     - FAIL, 5 cases
     - FAIL, 2 cases
   * - E2
     - 40
     - FAIL, 1 case
     - FAIL, 1 case
   * - E3
     - 12
     - pass
     - pass
   * - E5
     - 39
     - pass (held for ``rst_n`` up to 32 cycles before ``STATUS`` bit 1
       clears without a reset, finished from 31)
     - pass

The two simulators draw different clock phases from the same seed, so the
case timings and the counts differ a little between them. Each run's log
gives its phases on its first two lines.

Pickup of a held table write
----------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Verilator
     - Four-state
     - Interface reference
   * - latest ``hresetn`` fall that drops the held write, cycles after
       ``rst_n`` rises
     - 28.75
     - 28.75
     - before 30
   * - earliest fall that leaves it carried out
     - 29.00
     - 29.00
     - 30 to 32
   * - ``STATUS`` bit 1 reads 0 again, cycles after ``rst_n`` rises (latest
       of six)
     - 54.5
     - 50.1
     - after the pickup
   * - ``STATUS`` bit 1 of a plain table write with the core idle reads 0,
       cycles after its request rises (latest of four)
     - 26.0
     - 26.0
     -

The ports place the pickup 29 ``clk`` cycles after ``rst_n`` rises: a host
reset that falls up to 28.75 cycles after the rise drops the held write,
and one that falls from 29.00 on leaves it carried out, in both simulators
and at every phase tried. The interface reference gives 30 to 32 cycles and
says that a host reset falling before then drops the write. The ``clk`` side
starts the held write at the 31st ``clk`` edge after the rise, which agrees
with the reference, but it sees a fall of ``hresetn`` through a two-stage
synchronizer, so a fall in the two cycles before that edge no longer
withdraws the write. ``STATUS`` bit 1 cannot time the pickup closely,
because it stays at 1 through the acknowledge handshake: it reads 0 about 17
to 24 cycles after the pickup, as it does after a plain write.

A table read cannot time it either. A read waits behind the held write in
the crossing and always returns the written word, so ``pickup`` reads the
table after each ``hresetn`` offset instead, where the word shows whether
the write was dropped.

Listed misses
-------------

``pickup`` and the E1 and E2 sections of ``reset_cases`` fail on release
1.2's RTL and stay in. All three fail for the one cause above, and every
failing case has ``hresetn`` falling between 29.0 and 30.0 cycles after
``rst_n`` rises. With the pickup taken as 29 to 31 cycles
(``+pickup_early=29 +pickup_late=31``) both runs pass in both simulators.

.. list-table::
   :header-rows: 1

   * - Miss
     - Severity
     - Failing cases
   * - a host reset falling 29 to 30 cycles after ``rst_n`` rises leaves a
       held table write, or a write posted as the core leaves reset,
       carried out where the reset table says it is dropped
     - minor, since it spans one ``clk`` cycle and errs towards a write
       carried out, and no write that the table calls carried out is lost
     - the four falls of ``pickup`` at 29.00 to 29.75 cycles, 5 of E1's 48
       in Verilator and 2 in the four-state simulator (each with
       ``hresetn`` 29.5 cycles after ``rst_n`` rose), and 1 of E2's 40, at
       29.0 and 29.3 cycles

From V1::

    ERROR t=260892081 cycle=30801: pickup: held write picked up at 29.00 cycles after rst_n rose, interface gives 30 to 32
    pickup, hresetn 29.00 cycles after rst_n rose: carried out, where a host reset before the pickup drops it
    LOOP_KP write 0 hclk cycles after STATUS bit 0 cleared, hresetn 1 clk edges after its request, 29.5 cycles after rst_n rose (dropped): 0x0010 reads 0000ea0e, none of '{'h0}
    held write, hresetn 29.0 cycles after rst_n rose (dropped): 0x1374 reads b4c7440d, none of '{'hea424f9e}

The RTL is not changed for it. The reset table's row for a table write
held through a core reset would state that a host reset drops the write if
it falls up to 29 cycles after ``rst_n`` rises, and the host-reset row
would give the same bound for the first write after a core reset.

Checks seen to fail
-------------------

``make bench-faults-1.3`` applies each patch in
``tests/cases/reset_cases_faults`` to a scratch copy of the RTL under the
build folder and runs ``pickup`` and the sections of ``reset_cases`` that the
patch names, in the four-state simulator. The faults with a pickup figure
are judged with the pickup at 29 to 31 cycles, which the unbroken copy
passes, so that they fail for the fault alone.

.. list-table::
   :header-rows: 1

   * - Fault
     - Refused by
   * - a host reset keeps the request of a table write that the ``clk``
       side has taken (``hold_taken``)
     - A1 (word found after the core reset), E3 (``STATUS`` reads 10 after
       ``hresetn``)
   * - the engine keeps a waiting table access through a core reset
       (``engine_keeps``)
     - A1
   * - a loop-state low half is answered OKAY in a core reset
       (``error_low``)
     - A6
   * - a core reset seen at the ``hclk`` side withdraws a held table write
       (``drop_held``, release 1.1's behaviour)
     - ``pickup`` (``STATUS`` bit 1 reads 0 2.8 cycles after ``rst_n``
       rises), B5, E5
   * - the ``clk`` side takes requests 12 cycles after a core reset instead
       of 15 (``early_pickup``)
     - ``pickup``, E2
   * - the ``clk`` side takes them after 24 cycles (``late_pickup``)
     - ``pickup``, E1, E2

The broken copies ran in the four-state simulator only.

Held writes of reset_window, 69 and 68
--------------------------------------

The run ``reset_window`` on release 1.2's sources counts 69 table writes
held over the reset in Verilator and 68 in the four-state simulator (run
P1). The count is the number of table writes answered OKAY that the ``clk``
side takes after the core reset has reached the engine, and it includes
writes posted as the core leaves reset. The two simulators differ in one
case, found by a trace line added to a scratch copy of the run. The
``LOOP_STATE`` write with ``rst_n`` at ``clk`` offset -35, phase
1/3, has its address phase in the ``hclk`` cycle in which the slave's
synchronizer sees the core leave reset: it is answered OKAY in Verilator
and ERROR in the four-state simulator, and the run accepts both answers
there. The cause is the clock phases. Each simulator has its own random
generator behind ``$urandom``, so the same ``+seed=10`` gives ``clk`` and
``hclk`` phases of 3.092 ns and 3.220 ns in Verilator and 7.826 ns and
11.300 ns in the four-state simulator, and the address phases of the sweep
fall at other points of the ``clk`` cycle. Given Verilator's phases
(``+clk_phase_ns=3.09155 +hclk_phase_ns=3.22``), the four-state run prints
the same counts as Verilator, 69 held writes among them, and the same event
times. Over seeds 10 to 21 the four-state count is 69 for ten seeds and 68
for two (10 and 19). It is neither a fault of the design nor of the bench.

On release 1.1's sources (run B1) the run fails with 69 of 588 ``rst_n``
cases in both simulators. 69 is there the count of failed cases, not of
held writes, which is 49 in Verilator (run B2) and 49 in the four-state
simulator, both with its own phases and with Verilator's, given to a
scratch copy of release 1.1's bench that takes them. Every count of the run
is the same in both simulators on release 1.1's sources.

Not run or not checked
----------------------

* The second half of finding B5, a loop-state update made by a window
  between the two applications of a write, which the ports cannot reach
  (section New runs).
* The engine's three-cycle window of E5 is not measured. The ports show
  only whether a write is held over the reset, and the cycles between the
  engine taking a write and finishing it are not part of the interface.
* The broken copies in Verilator, whose build takes about an hour for each.
* Sign-off's checks on the copy (bench, gate-level simulation, coverage and
  mutants), since there is no sign-off configuration of release 1.3.
* Seeds other than those of the design file, except the four-state
  ``reset_window`` runs of seeds 10 to 21 above.
