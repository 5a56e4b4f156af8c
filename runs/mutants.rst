Mutant runs
===========

The sign-off command draws 30 mutants over all modules and 20 more in
control logic at each level, and the testbench must catch 26 and 14 of them.
The first runs (``signoff run ... --only mutants,coverage``, after the
testbench first passed) met both bars at both levels and left six
survivors. Two got better tests, and the draw then left four that change
nothing the ports can show.

.. list-table::
   :header-rows: 1

   * - Level
     - Draw
     - First run
     - After the new tests
   * - ``antenna_quad``
     - all
     - 29 of 30
     - 29 of 30
   * - ``antenna_quad``
     - control
     - 17 of 20
     - 18 of 20
   * - ``riverbed_cpc``
     - all
     - 29 of 30
     - 29 of 30
   * - ``riverbed_cpc``
     - control
     - 19 of 20
     - 20 of 20

Coverage of lines and branches passed at both levels in the same runs (184 s
for the partition, 156 s for the top).

Caught by new tests
-------------------

``rtl/spectrum_buffer.sv:88``, ``!filling_found`` stuck at 1 in the opening
of a bank. A restart then writes sample 0 into the restarted bank and the
rest into the other, so the window reads stale data at address 0. The
``drops`` run now sends partial symbols of 511, 1 and a random number of
samples before full ones, twice in the last round, and checks the reports of
the next symbol against the model.

``rtl/config_engine.sv:162``, the condition that latches a waiting access
inverted. The engine then reloads the address and data in every cycle while
an access waits for the window. After ``hresetn`` the AHB side may send a new
transfer at once, which replaces the payload in the crossing, and the old
posted table write lands at the new address. The ``resets`` run now posts a
calibration write during a window, resets the host side for 4 ``hclk``
cycles, writes again at once, and reads every word back.

Survivors that no port sequence shows
-------------------------------------

``rtl/quad_config.sv:51``, ``pending`` stuck at 0. It holds a loop-state
request that reaches the partition inside its window. The top sends a
request only when its own window, which ends after the partition's, is not
running and no start is issued, and it issues no start while an access is in
flight, so no request reaches the partition in its window.

``rtl/track_sequencer.sv:115``, ``error_valid`` also high in the four gap
cycles of a track slot. The extra values enter ``aid_out_sum`` after
``aid_out_valid`` has fallen and are cleared at the next track's first
error. The top uses the sum only in the cycle after the valid.

``rtl/spectrum_buffer.sv:84``, ``pending_found`` stuck at 1. It matters only
for a start that finds no full bank, which the sequencer never issues,
because a newer bank needs 512 cycles to fill and a flag lives at most 256
cycles before a drop.

``rtl/sync_bit.sv:10``, the request synchronizer's output never reset. The
core side ignores it in reset, and the AHB side drops its request 9 to 11
cycles after ``rst_n`` falls, while the release comes at least 21 cycles
after it, so both values agree when the core side starts to read it.

Each of the four was also applied by hand to a scratch copy of the RTL, and
every run still passed, which agrees with the reasoning but does not prove
it.

Release 1.6
-----------

The top's sign-off run of release 1.6 (W12, ``riverbed_cpc_order``) caught
28 of 30 mutants of the whole draw and 20 of 20 in control logic. One
survivor is release 1.4's prefetch gate term (``!reset_n`` inverted in
``u_quad2.u_predictor.u_prefetch_gate``), which has no check yet. The other
is new:

``rtl/sync_bit.sv:10``, the output of the hold synchronizer
(``u_ahb_crossing.u_hold_sync.out``) never reset. Its first stage is held
at 0 while the core reset is low. In functional mode the core reset is a
register of the reset pipe that stays low for at least one whole ``clk``
cycle, so the output takes that 0 at an edge inside every core reset, and
both versions leave the reset with the same value. Only the symbol
sequencer reads it, and the sequencer is in reset until then. The mutant was applied by hand to a
scratch copy of release 1.6's RTL, and the twelve bench runs and both
host-access tests in the four-state simulator all still passed, which agrees
with the reasoning but does not prove it.
