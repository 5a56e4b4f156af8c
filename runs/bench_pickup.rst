Bench record of the corrected host-reset cut-off
================================================

The reset table gave the pickup of a table write held over a core reset as
30 to 32 ``clk`` cycles after ``rst_n`` rises, and said that a host reset
before then drops the write. Release 1.3's bench runs found the last fall of
``hresetn`` that drops it at 28.75 cycles and the first that leaves it
carried out at 29.00, in both simulators (design review, finding H1). The
RTL is right and the table was not. The ``clk`` side starts the held write
at the 31st ``clk`` edge after ``rst_n`` rises, but decides on it with
``hresetn`` as its two-stage synchronizer sampled it at the 29th edge. That
edge comes 28 to 29 cycles after the rise, by the phase of ``clk`` at the
rise. The bench raises ``rst_n`` 0.2 ns after a ``clk`` edge, which puts the
29th edge 28.98 cycles after the rise, at the top of that range.

The reset table now gives the cut-off as the ports show it (interface
reference, Resets and Host reset after a core reset, and the specification,
Release 1.2 change). ``eco/reset_pickup.patch`` is applied after release
1.3's patches to a copy in ``build/eco/pickup_src`` (``make
pickup-source``). It sets the bench's figure to 28 to 29 cycles
(``+pickup_early`` and ``+pickup_late`` still override it), which ``pickup``
and sections E1 and E2 of ``reset_cases`` judge by. It also adds eight
cases to ``pickup``, each a write held over a core reset of 16 cycles, with
``rst_n`` rising 0.02 or 0.90 cycles after a ``clk`` edge. The 29th edge
then comes 28.98 or 28.10 cycles after the rise, near each end of the
cut-off. ``hresetn`` falls at four points for each:

.. list-table::
   :header-rows: 1

   * - Case
     - ``hresetn`` falls
     - Held write
   * - 0
     - 27 cycles after ``rst_n`` rises, one before the earliest cut-off
     - dropped
   * - 1
     - a quarter cycle before the 29th edge
     - dropped
   * - 2
     - a quarter cycle after the 29th edge
     - carried out
   * - 3
     - 29 cycles after ``rst_n`` rises, the latest cut-off
     - carried out

Each case is also judged by the figure, as the sweep is: a write carried out
by a fall before its earliest end, or dropped by one after its latest, fails.
The bound that ``pickup``, B5 and E5 put on ``STATUS`` bit 1 follows the
figure too, so bit 1 now fails if it reads 0 earlier than 28 cycles after
``rst_n`` rises, two cycles less than before.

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
     - the patch of ``3491d40`` and the targets of ``32066d9``, in the
       working tree before they were committed
     - ``make bench-pickup``, empty bench folder
     - 4055 s, of which 2.8 s are the twelve runs and the rest is the
       simulator's build
     - the twelve runs pass
   * - V2
     - ``68c265d``
     - ``make bench-pickup`` on V1's build
     - 5.6 s (3.7 s of runs)
     - the twelve runs pass
   * - F1
     - ``d0dfe2c``
     - ``make bench-four-state-pickup``
     - 7.7 s (6.2 s of runs)
     - the twelve runs pass
   * - F2
     - ``d0dfe2c``
     - ``make bench-faults-pickup``
     - 10.6 s
     - the unbroken copy passes both runs with no plusargs, and each of the
       six broken copies is refused by every run and finding that it lists
   * - W1
     - ``68c265d``
     - ``make bench-all-pickup`` on V1's build
     - 27.6 s
     - exit code 0, every step as in V2, F1 and F2
   * - N1
     - ``68c265d``
     - ``pickup`` and ``reset_cases`` in both simulators with the old
       figure, ``+pickup_early=30 +pickup_late=32``
     - under 1 s each
     - both fail, as on release 1.3
   * - N2
     - ``68c265d``
     - ``pickup`` in both simulators with release 1.3's stand-in,
       ``+pickup_early=29 +pickup_late=31``
     - under 1 s each
     - fails on case 2 with ``rst_n`` 0.90 cycles after a ``clk`` edge

.. list-table::
   :header-rows: 1

   * - Run or finding
     - Cases
     - Release 1.3 (runs V1 and F1 of its record)
     - Corrected figure (V2 and F1)
   * - release 1.2's ten runs
     -
     - pass
     - pass
   * - ``pickup``
     - 47, now 55
     - FAIL, 4 cases and the figure
     - pass
   * - A1, A6, B5, E3, E5
     - 12, 16, 60, 12, 39
     - pass
     - pass
   * - E1
     - 48
     - FAIL, 5 cases in Verilator and 2 in the four-state simulator
     - pass
   * - E2
     - 40
     - FAIL, 1 case
     - pass

Verilator's ``pickup`` gives the same figures but for ``STATUS`` bit 1,
which reads 0 at most 54.5 cycles after ``rst_n`` rises, since each
simulator draws its own clock phases. From F1, in the four-state
simulator::

    pickup edges: clk edge 29 came 28.98 and 28.10 cycles after rst_n rose
    pickup: 55 cases, 0 failed; a host reset drops the held write up to 28.75 cycles after rst_n rises and not from 29.00; STATUS bit 1 reads 0 at most 50.1 cycles after rst_n rises, 26.0 after the request of a plain write
    finding E1: 48 cases, 0 failed, passed
    finding E2: 40 cases, 0 failed, passed

Checks seen to fail
-------------------

With the old figure (run N1) ``pickup`` fails in both simulators on the
four sweep falls from 29.00 to 29.75 cycles, on the measured figure, and on
cases 0 and 2 at both phases. E1 and E2 fail as on release 1.3, E1 on 5
cases in Verilator and 2 in the four-state simulator and E2 on 1 in each.
From the four-state simulator::

    pickup edge, rst_n 0.02 cycles after a clk edge, case 0, hresetn 29.00 cycles after rst_n rose: carried out, where the interface drops it up to 30 cycles
    pickup edge, rst_n 0.90 cycles after a clk edge, case 2, hresetn 28.35 cycles after rst_n rose: carried out, where the interface drops it up to 30 cycles
    BENCH FAIL 9 errors
    reset_cases: 7 findings, 2 failed E1 E2

Release 1.3's stand-in of 29 to 31 cycles (run N2), with which its runs
passed, fails on the new cases alone. With ``rst_n`` rising late in a
``clk`` cycle the 29th edge comes 28.10 cycles after the rise, so a fall at
28.35 leaves the write carried out where that figure drops it::

    pickup edge, rst_n 0.90 cycles after a clk edge, case 2, hresetn 28.35 cycles after rst_n rose: carried out, where the interface drops it up to 29 cycles
    BENCH FAIL 1 errors

``make bench-faults-pickup`` drops the pickup plusargs of the broken copies
``early_pickup`` and ``late_pickup``, which carried release 1.3's stand-in,
and judges every copy by the copy's own figure.

.. list-table::
   :header-rows: 1

   * - Fault
     - Refused by
   * - ``hold_taken``
     - A1, E3
   * - ``engine_keeps``
     - A1
   * - ``error_low``
     - A6
   * - ``drop_held``
     - ``pickup`` (``STATUS`` bit 1 reads 0 4.3 cycles after ``rst_n``
       rises), B5, E5
   * - ``early_pickup``
     - ``pickup`` (carried out from 26.00 cycles, and cases 0 and 1 at both
       phases), E2
   * - ``late_pickup``
     - ``pickup`` (dropped up to 34.00 cycles, and cases 2 and 3 at both
       phases), E1, E2

Not run or not checked
----------------------

* Phases of ``rst_n`` other than 0.02 and 0.90 cycles after a ``clk`` edge.
  Neither simulator models a synchronizer that resolves late, so a fall of
  ``hresetn`` or a rise of ``rst_n`` within a flop's aperture of an edge is
  not checked.
* The broken copies in Verilator.
* Seeds other than those of the design file.
* Sign-off's checks on the copy, since it has no sign-off configuration.
