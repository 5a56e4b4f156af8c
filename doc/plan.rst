Riverbed-CPC specification
==========================

Riverbed-CPC tracks the carrier phase of 64 UE tracks on 16 antennas from
sounding subcarriers. For every enabled track and every processed symbol it
reports each antenna's calibrated phase difference to antenna 0, together
with the track's common reference term. The block runs on one core clock
(``clk``, 118 MHz) and is configured over AHB-Lite on a 50 MHz fabric clock
(``hclk``) that is asynchronous to it.

The design has two levels. The top, ``riverbed_cpc``, holds four copies of
one hardened partition, ``antenna_quad`` (instances ``u_quad0`` to
``u_quad3``), and a south strip of shared logic. Partition p serves global
antennas 4p to 4p+3. The top-level ports and registers are specified in the
interface document, which is the reference for verification. This document
gives the internals, the schedule, the numeric formats and the physical plan.

Levels, clocks and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - ``func`` period
     - ``shift`` period
     - Logic
   * - ``clk``
     - ``clk``
     - 8.47 ns
     - 40 ns
     - everything except the AHB slave, at both levels
   * - ``hclk``
     - ``hclk``
     - 20 ns
     - 40 ns
     - AHB slave and its side of the crossing, top only

The two clocks are asynchronous and there are no generated clocks. In
``func`` the inputs ``test_mode`` and ``scan_en`` are held at 0. In
``shift`` both are held at 1 and both clocks run from the tester at 25 MHz.

Resets
~~~~~~

``rst_n`` belongs to ``clk``. It may be asserted and released at any time,
and is synchronized on both edges by a two-stage synchronizer without an
asynchronous clear. The synchronizer output then passes through a reset
pipeline of three register stages to every reset net of the ``clk`` domain:

.. list-table::
   :header-rows: 1

   * - Stage
     - Top logic
     - Partition p
   * - 1
     - ``rst_pipe_common`` (top, strip centre)
     - ``rst_pipe_common``
   * - 2
     - ``rst_pipe_top``
     - ``rst_pipe_quad[p]`` (top, below the partition)
   * - 3
     - ``rst_pipe_top_final``
     - partition port register on ``rst_n``

All five reset nets therefore assert and release in the same cycle, five
``clk`` cycles after ``rst_n`` changes. Because assertion is synchronous as
well, every register that feeds an SRAM input changes only just after a
clock edge, and the SRAM input hold checks cover the reset path. The
loop-state and calibration tables keep their contents through a core reset.
The report queue is emptied.

``hresetn`` belongs to ``hclk``. As on any AHB system it is asserted
asynchronously and released synchronously to ``hclk`` by the fabric. The AHB
slave is reset by ``hresetn`` directly, with no synchronizer, so the slave
is out of reset in the first ``hclk`` cycle in which ``hresetn`` is high and
accepts a transfer in that cycle. The port is timed against ``hclk`` with
recovery and removal checks.

In ``shift`` both resets bypass the synchronizers and pipelines and reach
every register directly from their ports.

Reset-state exchange
~~~~~~~~~~~~~~~~~~~~

Each domain sends its reset state to the other through a two-stage
synchronizer. The ``clk`` side sends ``core_busy``, which is high from the
cycle the synchronizer output falls until the last pipeline stage has
released. The ``hclk`` side sends ``host_reset``, which is the complement of
``hresetn``.

While ``core_busy`` is seen high on the ``hclk`` side, the AHB slave answers
ERROR on every address behind the crossing, aborts a transfer waiting on the
crossing with ERROR, and drops its request. While ``host_reset`` is seen
high on the ``clk`` side, the ``clk`` side starts no request and lowers its
acknowledge. The crossing uses a four-phase request and acknowledge, and the
``hclk`` side raises a new request only when it sees the acknowledge low, so
the crossing restarts only when both sides are idle. Request payload
registers have no reset and are not loaded while ``hresetn`` is low, so a
reset of the ``hclk`` side never changes a payload that the ``clk`` side may
be capturing.

Minimum reset lengths
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Derivation
   * - ``rst_n``
     - 16 ``clk`` cycles, with ``clk`` and ``hclk`` running
     - 2 synchronizer and 3 pipeline cycles to assert everywhere, then
       ``core_busy`` must stay high for at least 3 ``hclk`` cycles (60 ns,
       7.1 ``clk`` cycles) to be seen by the ``hclk`` synchronizer, and a
       configuration access in flight in a partition (at most 6 cycles) must
       be cleared. 5 + 8 rounded up to 16.
   * - ``hresetn``
     - 4 ``hclk`` cycles, with ``clk`` and ``hclk`` running
     - ``host_reset`` needs 2 ``clk`` cycles through its synchronizer, and
       the ``clk`` side needs one more to drop its acknowledge; 4 ``hclk``
       cycles (80 ns) cover 9 ``clk`` cycles.

Both resets may be asserted together, in any order and overlap.

Symbol schedule
---------------

Samples and banks
~~~~~~~~~~~~~~~~~

Each partition receives the 512 samples of a symbol on its sample port,
antenna-major: sample n is local antenna n div 128 and comb subcarrier
n mod 128. ``sample_start`` marks sample 0. Track t owns comb subcarriers 2t
and 2t+1 on every antenna, and subband s = t div 4 covers subcarriers 8s to
8s+7.

The spectrum buffer has two banks of 512 words. A bank is free, filling,
full (pending) or busy (being read). A sample with ``sample_start`` opens a
free bank and is written at address 0. The following samples are written at
addresses 1 to 511, and the bank is full after sample 511. A new start while
a bank is filling restarts that bank at address 0. A start while no bank is
free is refused, together with every sample up to the next start, and each
refused sample is counted. A sample without start that belongs to no symbol
is ignored and not counted. Samples offered while the partition is in reset
are lost and not counted.

A partition keeps only its newest full bank. When a second bank becomes full
while one is pending, the older one is freed. Each completed bank sends a
one-cycle ``seq_full`` to the top. A bank is busy from the start until its
last datapath read is issued, and a start sample that the partition's port
register takes at edge 514 of the window or later opens it, so the next
symbol can begin to fill it while the window finishes.

Start and drop
~~~~~~~~~~~~~~

The symbol sequencer keeps a pending flag and an age counter for each
partition. A ``seq_full`` sets the flag and clears the age. The sequencer
starts the four partitions in the same cycle when all four flags are set, no
processing window is running and no table access is waiting or in flight. A
start sends ``seq_start`` and the gap count to every partition, clears the
flags, increments the symbol count and resets the gap count to 1.

When a pending flag reaches an age of 256 cycles while any flag is missing,
every pending bank is dropped: ``seq_drop`` is sent to each partition with a
pending flag, the flags are cleared, the dropped-symbol count increments and
the gap count increments (saturating at 15). The four sample ports may
therefore end a symbol up to 255 cycles apart. A symbol lost in one
partition costs one symbol everywhere, and the partitions never work a
symbol apart.

A start or a drop acts on the partition's newest full bank. The top's flag
and the partition's pending bank always name the same bank, because a newer
bank needs 512 cycles to fill: a pending flag lives at most 256 cycles while
another is missing, and at most one window (565 cycles) and two table
accesses with the crossing's handshake between them while all four wait for
a start.

The gap count g (1 to 15) is the number of symbol periods since the last
start, counting each drop as one. The phase predictor advances every track
by g symbols, so a dropped symbol does not leave the oscillators behind.
After a core reset the first start has g = 1.

Processing window
~~~~~~~~~~~~~~~~~

From a start the four datapaths run in lockstep on a fixed schedule,
track-major, then antenna, then subcarrier. Cycle numbers below are
``clk`` edges counted from the edge at which the partition's start register
is set (edge 0), with ``DEROTATOR_STAGES`` = N = 12. For N = 10 or 11 the
derotator finishes earlier and the alignment stage adds 12 - N cycles, and
for N = 13 or 14 it adds 20 - N, so that the loop-state port keeps the same
slots. D below is 0 for N up to 12 and 8 above.

.. list-table::
   :header-rows: 1

   * - Edge
     - Register or SRAM access
   * - 8t + a + 1
     - loop-state SRAM read of (t, a) at address 4t + a
   * - 8t + a + 2
     - prefetch register
   * - 8t + a + 3
     - predicted unwrapped phase of (t, a)
   * - r + 4
     - spectrum SRAM read r = 8t + 2a + j, address 128a + 2t + j
   * - r + 5
     - sample register and angle register
   * - r + 6
     - derotator pre-rotation
   * - r + 7 to r + 6 + N
     - derotator stages
   * - 8t + 2a + N + 8
     - correlation of (t, a)
   * - 8t + a + 24 + D
     - discriminator input (the four antennas aligned)
   * - 8t + a + 25 + D
     - discriminator pre-rotation
   * - 8t + a + 37 + D
     - discriminator output, phase error of (t, a) (recursion cycles -3 to 0)
   * - 8t + 41 + D
     - partition ``aid_out`` register (recursion cycle 1)
   * - 8t + 42 + D
     - top aiding input register (cycle 2)
   * - 8t + 43 + D
     - top common-term register (cycle 3)
   * - 8t + 44 + D
     - partition ``aid_in`` register (cycle 4)
   * - 8t + a + 45 + D
     - loop-state SRAM write of (t, a) and ``phase_`` output register
       (cycles 5 to 8)
   * - 8t + a + 46 + D
     - top phase input register

Loop-state reads fall on edges 1 to 4 modulo 8 and writes on edges 5 to 0
modulo 8, so the single port carries 4 reads and 4 writes per 8-cycle track
slot. The last loop-state write is at edge 552 + D. The partition window
lasts from edge 1 to that write. Each prefetched word is carried in
registers for 43 cycles, about 22 words at a time.

Cycle table of a symbol
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
   * - last sample accepted to start register (port, bank write, full flag,
       sequencer, start)
     - 5
   * - start to first spectrum read
     - 4
   * - 512 spectrum reads
     - 512
   * - sample register, pre-rotation, 12 derotator stages, correlation
     - 17
   * - alignment and discriminator
     - 16
   * - aiding round trip and four loop-state writes
     - 9
   * - combiner, report queue and report port
     - 14
   * - total, against 800
     - about 578 (572 measured by the testbench)

The figure ``symbol_cycles`` is measured at the ports, from the cycle in
which the last sample of a symbol is accepted on the last of the four sample
ports to the cycle in which that symbol's last report word is taken with
``report_ready`` held high.

Numeric formats
---------------

Phase is in cycles (one cycle is 2 pi). All products and shifts are on two's
complement values, and ``>>>`` is an arithmetic shift that rounds toward
minus infinity. ``sat_w(x)`` clamps x to the range of a w-bit signed value.

Loop-state word
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Format
   * - 63:40
     - ``phase``
     - unsigned, 2^-24 cycle, the fraction of the unwrapped phase
   * - 39:20
     - ``freq``
     - signed, 2^-20 cycle per symbol
   * - 19:8
     - ``ramp``
     - signed, 2^-12 cycle per comb subcarrier
   * - 7:0
     - ``cycles``
     - integer cycles of the unwrapped phase, modulo 256

The unwrapped phase is U = {``cycles``, ``phase``}, a 32-bit value in units
of 2^-24 cycle. The cycle-slip unwrapper is the carry into ``cycles``, so
that the reported phase moves continuously across whole cycles.

Phase predictor
~~~~~~~~~~~~~~~

For gap g, the predicted unwrapped phase of (t, a) for this symbol is
U_pred = U + (g - 1) * (freq << 4), modulo 2^32. The derotation angle of
subcarrier 2t + j is theta_j = U_pred[23:0] + j * (ramp << 12), modulo
2^24.

Derotator
~~~~~~~~~

The derotator is a rotation CORDIC that turns the sample by -theta_j. Its
angle is phi = (-theta_j[23:8]) modulo 2^16, in 2^-16 cycle.

Pre-rotation takes q = (phi + 0x2000)[15:14] and z = phi - q * 0x4000 as a
16-bit signed value in [-0x2000, 0x1FFF]. With I and Q sign-extended to
18 bits:

.. list-table::
   :header-rows: 1

   * - q
     - x
     - y
   * - 0
     - I
     - Q
   * - 1
     - -Q
     - I
   * - 2
     - -I
     - -Q
   * - 3
     - Q
     - -I

Stage i, for i = 0 to N - 1, with 18-bit x and y and 16-bit z:

* if z >= 0: x' = x - (y >>> i), y' = y + (x >>> i), z' = z - atan_i
* otherwise: x' = x + (y >>> i), y' = y - (x >>> i), z' = z + atan_i

with atan_i = round(2^16 * atan(2^-i) / (2 pi)):

.. list-table::
   :header-rows: 1

   * - i
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
     - 12
     - 13
   * - atan_i
     - 8192
     - 4836
     - 2555
     - 1297
     - 651
     - 326
     - 163
     - 81
     - 41
     - 20
     - 10
     - 5
     - 3
     - 1

The CORDIC gain (1.6468 for 12 stages) is not removed, since only angles are
used downstream. The output magnitude stays below 2^17.

Correlator
~~~~~~~~~~

The correlation of (t, a) is the sum of the two derotated samples, X = x_0 +
x_1 and Y = y_0 + y_1, as 19-bit signed values.

Discriminator
~~~~~~~~~~~~~

The discriminator is a vectoring CORDIC of 12 stages with 21-bit x and y and
a 16-bit z that wraps. Pre-rotation: if X < 0, x = -X, y = -Y and z = 0x8000,
otherwise x = X, y = Y and z = 0. Stage i, for i = 0 to 11:

* if y >= 0: x' = x + (y >>> i), y' = y - (x >>> i), z' = z + atan_i
* otherwise: x' = x - (y >>> i), y' = y + (x >>> i), z' = z - atan_i

The phase error e of (t, a) is the final z as a 16-bit signed value, in
2^-16 cycle, in [-0.5, 0.5) cycle. The slip flag of (t, a) is set when
``|e|`` >= 1/4 cycle, that is when e[15] differs from e[14].

Loop filter
~~~~~~~~~~~

The gains ``kp`` and ``ki`` (16-bit unsigned) and ``aid_gain`` (12-bit
unsigned) are shadowed at each start. For each (t, a):

* corr_p = (e * kp) >>> 8, sign-extended to 32 bits
* corr_i = (e * ki) >>> 12, a 20-bit signed value
* F = freq + corr_i, 21-bit signed
* P = U_pred + corr_p, modulo 2^32

The partition sends aid_sum = e_0 + e_1 + e_2 + e_3 (18-bit signed) for each
track. The top forms S as the sum of the four partitions' aid_sum values
(20-bit signed) and the common term C = sat_20((S * aid_gain) >>> 10). The
final stage of (t, a), driven from the ``aid_in`` register and the carried
state without another register, computes:

* freq' = sat_20(F + C)
* U' = P + (freq' << 4), modulo 2^32

and writes {U'[23:0], freq', ramp, U'[31:24]} to address 4t + a. The
partition sends phi_a = U'[23:8] and the slip flag to the combiner in the
same cycle.

A track that is disabled in the start's enable shadow gets no ``aid_in``
valid, so its four words are not written and it sends no phases. Its state
stays as it was until the host changes it.

Cross-aiding unit
~~~~~~~~~~~~~~~~~

The top aiding input registers take the four partitions' aid_sum values at
recursion cycle 2. The common-term register takes C at cycle 3 and is sent
to all four partitions with valid set when track t is enabled. Only the
antennas of one track enter its common term.

Combiner
~~~~~~~~

For global antenna g = 4p + a and subband s = t div 4, the calibrated phase
is psi_g = (phi_g + cal[16s + g][15:0]) modulo 2^16. Bits 31:16 of a
calibration word are stored and read back, and not used. The difference of
antenna g to the reference antenna 0 is d_g = (psi_g - psi_0)[15:4], for g =
1 to 15.

The calibration SRAM has one port. The combiner keeps the 16 calibration
words of two subbands in a double-buffered register set. Subband 0 is
loaded in the 16 cycles after each start, and subband s + 1 during the 32
cycles of subband s.

Report format
~~~~~~~~~~~~~

A report is 4 words of 64 bits, sent in order.

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - 0
     - 63:62
     - word index, 0
   * - 0
     - 61:56
     - track t
   * - 0
     - 55
     - slip, set when any antenna's slip flag is set
   * - 0
     - 54
     - skipped, set when g > 1
   * - 0
     - 53:36
     - symbol count, starts since core reset before this one, modulo 2^18
   * - 0
     - 35:16
     - common term C
   * - 0
     - 15:0
     - psi_0
   * - w = 1, 2, 3
     - 63:62
     - word index, w
   * - w
     - 61:60
     - 0
   * - w
     - 59:48, 47:36, 35:24, 23:12, 11:0
     - d_(5w-4), d_(5w-3), d_(5w-2), d_(5w-1), d_(5w)

Report queue
~~~~~~~~~~~~

Reports are written, in track order, into a 256-word FIFO in the 256x64
SRAM, followed by an output stage of two registers that drives the report
port. A report is written whole when the SRAM holds at most 252 words at its
first word, and is otherwise dropped and counted. With ``report_ready`` held
low, the first 64 reports of a backlog are therefore kept and the rest are
dropped. The SRAM takes at most one access a cycle, and writes take
precedence over reads, so the queue does not grow while ``report_ready`` is
high. The loop never waits for the report port.

From release 1.1 the queue also gives its level, the number of whole
reports that it holds: the words in the SRAM, the words of the accepted
report still to be written and the words read from the SRAM but not yet
taken from the port (``held``, at most 3 across the read in flight, the
capture register and the two output registers), summed and divided by
four, rounded down. The sum is taken from the queue's own pointers and
counts (``stored``, ``held`` and the write phase), so the level needs no
register of its own. At an accept the SRAM holds at most 252 words and at
most 3 are held, so the level never exceeds 64.
The configuration engine keeps the highest level in a 7-bit register, which
a write of ``QUEUE_LEVEL`` loads with the level of the write's cycle
(interface reference, Queue level).

Partition units
---------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Function
   * - spectrum buffer
     - ``spectrum_buffer``
     - bank states, sample writes, full flags, datapath reads
   * - track sequencer
     - ``track_sequencer``
     - window counter, loop-state read and write slots, clock enable
   * - phase predictor
     - ``phase_predictor``
     - U_pred and the two angles of each (t, a)
   * - derotator
     - ``cordic_rotate``
     - N-stage rotation CORDIC, one sample a cycle
   * - correlator
     - ``correlator``
     - sum of the two samples of each (t, a)
   * - alignment
     - ``track_align``
     - delays antennas 0 to 2 so that a track enters the discriminator in
       four consecutive cycles
   * - discriminator
     - ``cordic_vector``
     - 12-stage vectoring CORDIC, phase error and slip flag
   * - loop filter
     - ``loop_filter``
     - gains, carried state, aiding sum, final stage
   * - configuration port
     - ``quad_config``
     - loop-state access outside the window, gain port registers

Partition ports
~~~~~~~~~~~~~~~

Every partition port is registered inside the partition next to its pin.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Edge
     - Use
   * - ``clk``
     - in
     - 1
     - south
     - core clock
   * - ``rst_n``
     - in
     - 1
     - south
     - synchronous reset from the top's pipeline
   * - ``test_mode``, ``scan_en``
     - in
     - 1
     - south
     - test controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4
     - south
     - scan chains
   * - ``sample_valid``, ``sample_start``
     - in
     - 1
     - north
     - sample strobe and symbol start
   * - ``sample_i``, ``sample_q``
     - in
     - 16
     - north
     - sample
   * - ``seq_full``
     - out
     - 1
     - south
     - a bank has become full
   * - ``seq_refused``
     - out
     - 1
     - south
     - a sample was refused for lack of a free bank
   * - ``seq_start``, ``seq_drop``
     - in
     - 1
     - south
     - start the window, free the pending bank
   * - ``seq_gap``
     - in
     - 4
     - south
     - gap count g, valid with ``seq_start``
   * - ``aid_out_valid``
     - out
     - 1
     - south
     - aid sum valid, high for one cycle per track (edge 8t + 41 + D)
   * - ``aid_out_sum``
     - out
     - 18
     - south
     - sum of the track's four phase errors
   * - ``aid_in_valid``
     - in
     - 1
     - south
     - common term valid and track enabled
   * - ``aid_in_term``
     - in
     - 20
     - south
     - common term C
   * - ``phase_valid``, ``phase_slip``
     - out
     - 1
     - south
     - updated phase valid, slip flag
   * - ``phase_value``
     - out
     - 16
     - south
     - phi of the antenna written in this cycle
   * - ``cfg_kp``, ``cfg_ki``
     - in
     - 16
     - south
     - loop gains, from the top's start shadow
   * - ``cfg_req``, ``cfg_write``
     - in
     - 1
     - south
     - loop-state access request (one cycle), write
   * - ``cfg_addr``
     - in
     - 8
     - south
     - loop-state address 4t + a
   * - ``cfg_wdata``
     - in
     - 64
     - south
     - write data
   * - ``cfg_ack``
     - out
     - 1
     - south
     - access done (one cycle)
   * - ``cfg_rdata``
     - out
     - 64
     - south
     - read data, valid with ``cfg_ack``

Top units
---------

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Function
   * - symbol sequencer
     - ``symbol_sequencer``
     - pending flags and ages, start, drop, gap and symbol counts, window
   * - cross-aiding unit
     - ``cross_aiding``
     - aiding input registers, common term, enable shadow
   * - combiner
     - ``combiner``
     - phase inputs, calibration sets, differences, report words
   * - report queue
     - ``report_queue``
     - SRAM FIFO, output stage, drop count, level
   * - configuration engine
     - ``config_engine``
     - registers, shadows, highest queue level, table accesses outside
       the window (``clk``)
   * - AHB slave
     - ``ahb_slave``
     - AHB-Lite protocol, ID and status, holding registers (``hclk``)
   * - crossing
     - ``ahb_crossing``
     - four-phase request and acknowledge, reset-state exchange
   * - snapshot pipeline
     - ``snapshot_pipe``
     - three stages of ``snap_in_*`` to ``snap_out_*``
   * - reset pipeline
     - ``reset_pipe``
     - ``rst_n`` synchronizer and the equal-stage pipeline

Wrappers
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Module
     - Contains
   * - ``sram_512x32``, ``sram_256x64``, ``sram_256x32``
     - the kit macro, byte masks tied to ones, BIST inputs inactive,
       ``A_DLY`` tied to 1
   * - ``clock_gate``
     - ``sg13g2_slgcp_1``, test enable from ``test_mode``
   * - ``sync_bit``
     - two-stage synchronizer

Memories
--------

.. list-table::
   :header-rows: 1

   * - Memory
     - Macro
     - Count
     - Level
     - Address
   * - spectrum banks 0 and 1
     - ``RM_IHPSG13_1P_512x32_c2_bm_bist``
     - 2 per partition, 8
     - partition
     - 128a + k, word {I, Q}
   * - loop state
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - 1 per partition, 4
     - partition
     - 4t + a
   * - calibration
     - ``RM_IHPSG13_1P_256x32_c2_bm_bist``
     - 1
     - top
     - 16s + g
   * - report queue
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - 1
     - top
     - FIFO pointer

At the slow corner the 512x32 gives read data 6.4 ns after its clock and the
256-word macros 5.2 ns, so read data is captured by a register beside the
macro with no logic in between.

Port schedules
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - SRAM
     - In the window
     - Outside the window
   * - spectrum, busy bank
     - one read a cycle, edges 4 to 515
     - none
   * - spectrum, filling bank
     - one write per accepted sample
     - one write per accepted sample
   * - loop state
     - reads on edges 1 to 4 and writes on edges 5 to 0 modulo 8
     - configuration reads and writes
   * - calibration
     - 16 reads per subband
     - configuration reads and writes
   * - report queue
     - writes, reads in the other cycles
     - reads

Configuration
~~~~~~~~~~~~~

Configuration never touches the datapath inside a processing window. Gains
and track enables are shadowed and loaded at each start. Loop-state and
calibration accesses wait in the configuration engine until the top's window
ends (at most 800 cycles), so a write made during a window is used from the
next symbol on. The top's window lasts from the start to the last report
word written into the queue. The loop never stalls for configuration.

Clock gating
------------

.. list-table::
   :header-rows: 1

   * - Group
     - Enable
     - Ungated neighbours
   * - partition datapath (predictor, derotator, correlator, alignment,
       discriminator, loop filter)
     - partition window
     - spectrum writes, SRAM access registers, configuration port, port
       registers
   * - top combiner and aiding
     - top window
     - sequencer, configuration engine, report queue
   * - snapshot stage k data
     - stage k - 1 valid
     - snapshot valid registers

Every gate is a ``clock_gate`` with its test enable on ``test_mode``.

Scan
----

Every register is a scan register. Chains are per level and per clock
domain and never join across them. A partition has four ``clk`` chains on
``scan_in[3:0]`` and ``scan_out[3:0]``. The top has 20 chains:
``scan_in[4p+k]`` and ``scan_out[4p+k]`` are partition p's chain k, bits 16
to 18 are the top's ``clk`` chains and bit 19 its ``hclk`` chain. No chain
ends on a synchronizer's first stage. In the RTL the scan outputs are tied
low, and the chains are stitched by location after the first global
placement.

Sizes
-----

The trial synthesis (``DEROTATOR_STAGES`` = 12, recorded in the runs) gave
18,827 cells and 3,789 flip-flops for the partition and 12,201 cells and
3,210 flip-flops for the top, SRAMs, clock gates and tie cells included. The
loop filter is the largest unit (7,837 cells, of which 1,595 flip-flops hold
the carried state, the error delay and the gain products), followed by the
two CORDICs (3,864 and 3,709).

Below 12 stages the alignment adds back the stages that the derotator saves,
so the partition changes by only 472 cells between 12 and 10 stages, and by
1,656 between 12 and 14:

.. list-table::
   :header-rows: 1

   * - ``DEROTATOR_STAGES``
     - 10
     - 11
     - 12
     - 13
     - 14
   * - synthesized cells
     - 18,355
     - 18,649
     - 18,827
     - 20,272
     - 20,483

No setting reaches the estimate of 17,000, and 10 comes nearest, so
``DEROTATOR_STAGES`` is 10. With 10 stages the derotator leaves an angle
error of at most 20 units of 2^-16 cycle (0.11 degree), well inside the
discriminator's own resolution after its 12 stages.

Floorplan
---------

Partition
~~~~~~~~~

The partition's core is sized from its netlist with every flip-flop counted
as its scan twin. The standard cells take 382,996 um2 and the three SRAMs
252,620 um2. With 8% more cells for the tree, repair and ties, and 53%
utilization, the core is 1,258,424 um2, or 1067.04 x 1179.36 um at the
planned aspect ratio, in a block of 1076.64 x 1186.92 um. This outline was
derived at the first full pass and is now fixed, so that the top's floorplan
and grid do not move with the netlist. With 10 derotator stages the routed
partition fills 52.7% of it.

The spectrum banks sit at the north corners with their pins facing south, and
the 34 sample pins lie in the 234 um between them. The loop-state SRAM sits
at the south-west corner, mirrored so that its pins face north, and the south
ports lie in the 280 um channel east of it. Rows are cut 12 um beside and
18 um above and below each SRAM. Signals route on Metal2 to Metal5, with
Metal1 left to cell pins and rails. The grid has Metal5 straps, which cross
the SRAMs' Metal4 supply pins, and TopMetal1 straps, which are the
partition's supply pins.

.. figure:: antenna_quad_routed.png
   :width: 450

   The routed partition (``make layout-picture``, from the GDS of the
   release run), without TopMetal2 and with TopMetal1 drawn faintly. The
   spectrum banks are at the north corners, the loop-state SRAM at the
   south-west corner and the south ports east of it.

Top
~~~

The four partitions stand in a row along the north edge with 20 um channels
between them, about 24 um below the die edge, so that the sample ports'
buffers have room above them. ``u_quad2`` and ``u_quad3`` are mirrored, so
every port channel faces the die centre. The die is 4376.16 x 1512.00 um and
the south strip 287.28 um tall.

The snapshot corridor is 102 um tall along the strip's north side. Its three
register columns are 280 um wide and centred 450, 1500 and 2900 um from the
west edge of the core, below partition bodies and clear of the port
channels. Each stage's 257 registers are held in their column by a region,
and the corridor outside the columns is a placement blockage. South of the
corridor the cross-aiding unit and the sequencer sit at the centre, beside
the combiner and the calibration SRAM, and the report queue SRAM sits at the
south edge next to the report port. Both top SRAMs face north. The top routes
signals on Metal2 to TopMetal1 and carries power on TopMetal2, with its own
TopMetal1 straps down to the strip's rails and a pair of TopMetal1 straps in
each partition channel, which join the TopMetal2 straps over the partitions
to the strip.

Partition port budgets
~~~~~~~~~~~~~~~~~~~~~~

Every partition port is registered at its pin, and every path between a
partition port register and a top register is one full ``clk`` cycle, so
each boundary path shares one period between the two levels. The ports of
``u_quad0`` and ``u_quad3`` lie about 1.25 mm across and 0.15 mm down from
the units at the strip centre, so their routes are about 1.4 mm long
(``u_quad1`` and ``u_quad2`` about 0.35 mm). A buffered route on Metal3 to
Metal5 takes about 0.6 ns/mm at the slow corner, so the longest wire costs
about 0.85 ns, plus 0.2 ns of driver load. With 0.45 ns clock-to-output and
up to 0.7 ns of skew between the levels' registers, the top needs about
2.2 ns of each boundary path and the partition about 0.5 ns, with 0.25 ns of
uncertainty. The 5.5 ns left are split evenly, so the partition's budgets
are 5.0 ns outside its south ports and 3.2 ns inside them. The sample ports
are not registered at the top, so they take the top's 3.4 ns plus its input
buffer, 3.7 ns.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Direction
     - ``func`` (ns)
     - ``shift`` (ns)
   * - ``sample_*``
     - north
     - in
     - 0.0 to 3.7
     - 0.0 to 12.0
   * - ``rst_n``, ``seq_start``, ``seq_drop``, ``seq_gap``, ``aid_in_*``,
       ``cfg_*``
     - south
     - in
     - 0.0 to 5.0
     - 0.0 to 12.0
   * - ``seq_full``, ``seq_refused``, ``aid_out_*``, ``phase_*``,
       ``cfg_ack``, ``cfg_rdata``
     - south
     - out
     - 0.0 to 5.0
     - 0.0 to 12.0
   * - ``scan_in``, ``scan_out``
     - south
     - in, out
     - 0.0 to 5.0
     - 0.0 to 12.0

Budgets count from the mean clock arrival at the partition's registers. The
minimum delays are 0.0 because boundary hold is closed by the top's tree,
balanced to the partition's insertion, and by hold cells for the rest. In
``shift`` each port gets the tester's 10 ns plus 2 ns of strip wiring.

The slack that each port group reached in the final layout, at its budget
in the partition's own sign-off run and over the same paths timed flat
across both levels, is generated by ``make port-budgets``:

.. include:: port_budgets.rst

Margins
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Path
     - Derivation
     - Margin at the slow corner
   * - 512x32 read into its capture register
     - 8.47 ns less 6.4 ns access, 0.25 ns uncertainty, 5% derate and setup
     - about 1.1 ns before clock skew
   * - 256-word reads into their capture registers
     - 8.47 ns less 5.2 ns access and the same terms
     - about 2.4 ns
   * - SRAM input hold
     - 1.05 ns on ``A_DIN`` and 0.85 ns on ``A_ADDR`` at the slow corner,
       0.36 ns at the fast corner, against registers clocked from the same
       tree
     - covered by hold cells, counted against the 10% limit
   * - common term (recursion cycle 2 to 3)
     - sum of four 18-bit values times a 12-bit gain in one carry-save tree
     - 0.05 ns at synthesis, +0.79 ns for the top's worst path after
       placement

Clock trees
-----------

The partition builds its tree from its ``clk`` pin with ``sg13g2_buf_4`` to
``sg13g2_buf_16``, leaf clusters of at most 8 sinks (the Liberty fanout
limit) and a skew bound of 150 ps. The datapath's clock gate stays as
synthesized. The three SRAM clock pins are taken off the clock before the
tree is built, since the tree builder would otherwise give them a macro tree
of their own, and each is hung on the nearest leaf of the ungated tree, so
that an SRAM is clocked with its capture registers and the 1.1 ns read
margin is not spent on skew.

The top's ``clk`` tree runs from the south-edge pin to the four partition
clock pins, the two SRAMs, the snapshot columns and the strip's registers.
Each partition pin is balanced by the insertion that the partition's timing
view gives, so the partition pins are reached about 1.9 ns after the root
and every flip-flop and SRAM clock pin, measured flat, lies within the
0.7 ns bound at both corners. The ``hclk`` tree serves the AHB slave and its
side of the crossing. Port budgets count from the mean clock arrival at the
port registers, which the balance keeps close together.

Power grid
----------

The partition's grid has Metal1 rails, Metal5 straps across the SRAMs'
Metal4 supply pins, and TopMetal1 straps, which are its supply pins. The top
carries power on TopMetal2 across the die, joins the partitions' TopMetal1
pins by a macro grid, and has its own TopMetal1 straps down to the strip's
rails, with a pair of TopMetal1 straps in each partition channel. The
static drop limit of 3% per rail is shared as 2.0% inside a partition and
1.0% at the top, since the two drops add.

RTL freeze
----------

The RTL of both levels is frozen at commit ``8bb8493``. The last change to
the logic was ``DEROTATOR_STAGES`` = 10 at commit ``5794214``; commit
``8bb8493`` changed only when the assertions start to check, and both
synthesized netlists are byte-identical to those of ``5794214``. A later
change to the RTL needs a reason from a report, a review finding or a
failing test, and its commit names it.

Release 1.1 change
~~~~~~~~~~~~~~~~~~

The freeze is lifted for one change alone, ``QUEUE_LEVEL`` at 0x003C. The
host could see lost reports only after the loss (``REPORT_DROPS``), and
needs the backlog as it builds to size its read-out. The change touches the
report queue (the level), the configuration engine (the highest level, the
register read and write) and the AHB slave's address decode (0x003C becomes
a read-write register). No port, partition, other register or cycle of the
report stream changes, so the partition keeps release 1.0's layout.

The change is made as an ECO on release 1.0's routed top. The RTL and the
flow of release 1.0 stay as they are, so that make rebuilds the start
database from them. The RTL, model, testbench and constraint changes are
patches in ``eco/``, which make applies to a copy of those folders. A
scripted stage then carries the change into the routed top: the new RTL is
synthesized with the same script, the fan-in cones of the changed registers
are copied into the routed database, the dead gates are swept, and only the
new cells are placed, stitched into a scan chain of the strip, clocked from
the tree of their neighbours, repaired and routed. The flops added are the
seven of the highest level, on the ungated ``clk`` beside the configuration
engine's registers.

Release 1.2 change
~~~~~~~~~~~~~~~~~~

The freeze is lifted a second time, for the fix of review finding Q3 alone.
In releases 1.0 and 1.1 a posted write answered OKAY can be lost across a
core reset. ``core_busy`` rises only two cycles before the reset nets, but
the slave sees it 20 to 60 ns later, so a transfer can still be accepted
once the logic behind the slave is in reset. The ``hclk`` side then drops
its request, the slave skips the posting of a write whose data phase meets
``core_busy``, and a table write still waiting in the configuration engine
for the end of a window is cleared by the reset. The tables keep their
contents through a core reset, so the loss can be seen. A host reset can
lose such a write too, since it clears the request at once. Everything
below describes the fix, ``eco/reset_hold.patch``, which make applies after
``eco/queue_level.patch`` and ``eco/reset_window.patch`` (the testbench run
that shows the fault). The sections above describe releases 1.0 and 1.1,
and the interface reference's reset table is that of release 1.2.

The fix touches the reset pipeline, the AHB slave and the crossing. It adds
15 registers (a lead of ten and a settling count of four on ``clk``, and
``posting`` on ``hclk``) and no port, and the partition keeps release 1.0's
layout.

* A lead of ten registers (``lead``) stands between the ``rst_n``
  synchronizer and the three pipeline stages. ``core_busy`` still rises one
  cycle after the synchronizer output falls, now 12 cycles (102 ns) before
  the reset nets, and stays high until the last stage releases. The slave
  sees it at most 80 ns after it rises, counting its synchronizer and a
  data phase in flight, so no transfer is accepted once the logic behind
  the slave is in reset. The lead delays both edges, so every low sample of
  ``rst_n`` reaches the reset nets and ``core_busy`` never rises without a
  reset. The reset nets assert 15 cycles after ``rst_n`` falls and release
  15 cycles after it rises (5 and 5 before).
* A posted write always enters the crossing, even if ``core_busy`` is seen
  in its data phase. The ``hclk`` side takes the payload at an edge and
  raises the request one edge later, and ``posting`` marks the crossing
  busy meanwhile.
* The request of a table write stays high through a core reset alone until
  the ``clk`` side acknowledges it, and the ``clk`` side takes it once the
  core leaves reset, before any other access. A register write or a read is
  dropped when ``core_busy`` is seen, since the reset clears the register
  anyway.
* A host reset clears the request and ``posting`` at once, as in release
  1.1. An access that the ``clk`` side has not taken is withdrawn, and one
  that it has taken is completed without an acknowledge. The ``hclk`` side
  is then defined by ``hresetn`` alone, from any state.
* After a core reset the ``clk`` side starts no request for 16 cycles, by
  which time the ``hclk`` side sees the core out of reset. A held table
  write is therefore started at the 31st ``clk`` edge after ``rst_n``
  rises, 30 to 31 cycles after the rise. The ``clk`` side sees ``hresetn``
  through a two-stage synchronizer, so a host reset drops the write only
  if it falls before the 29th edge, 28 to 29 cycles after the rise by the
  phase of ``clk`` at the rise.

A longer lead alone, covering a table write that waits up to 800 cycles for
the end of a window, would lengthen the core reset latency to over 800
cycles. A request held through the core reset alone cannot clear a register
write, since the reset clears the register anyway, nor stop an access from
being accepted during the reset, so the fix has both. A request held
through a host reset as well would survive from an unknown state, and a
host reset alone could then start a write that no host issued.

.. list-table:: Reset table of release 1.2
   :header-rows: 1

   * - Event
     - Outcome
   * - ``rst_n`` low
     - the core resets 15 cycles later and runs as before until then;
       ``STATUS`` bit 0 reads 1 within six ``hclk`` cycles, before the core
       resets, and crossing accesses get ERROR until it reads 0 again
   * - ``rst_n`` high
     - the core leaves reset 15 cycles later; ``STATUS`` bit 0 clears within
       six ``hclk`` cycles after that, and the ``clk`` side starts the first
       crossing access 16 cycles after the core leaves reset
   * - crossing read in flight
     - answered OKAY, with the values of the cycle in which the ``clk`` side
       took it, if its data reach the slave before the core reset state;
       otherwise ERROR, with no effect
   * - table write answered OKAY
     - carried out, before the core reset if the ``clk`` side finished it
       and otherwise once the core leaves reset; while it waits ``STATUS``
       bit 1 reads 1. A host reset drops it if it falls less than 28
       cycles after ``rst_n`` rises and leaves it carried out if it falls
       more than 29 cycles after (``both``). A write that the
       engine finishes in the last three cycles before the reset nets
       assert is applied again with the same word, and a loop-state update
       made by a window in between is then overwritten
   * - register write answered OKAY
     - the register reads its reset value after the reset
   * - ``hresetn`` low
     - the slave and the crossing's ``hclk`` side reset at once. A write
       answered OKAY is carried out if the ``clk`` side takes its request
       before it sees ``hresetn`` fall, and dropped otherwise. The request
       rises at the ``hclk`` edge after the payload is taken, which is the
       end of the data phase, or the edge before for a write that waited
       for the crossing. An idle ``clk`` side takes it two ``clk`` edges
       later, so the write is carried out if a ``clk`` edge comes between
       the rise of the request and the fall of ``hresetn``; the ``clk``
       side is not idle until 16 cycles after a core reset ends, nor while
       it finishes an access that an earlier host reset abandoned. A write
       whose request rises before the 29th ``clk`` edge after ``rst_n``
       rises meets the cut-off of a held table write instead. A write
       that the ``clk`` side has taken is completed, while ``STATUS`` bit
       1 reads 0, and a core reset before the engine finishes it drops it
   * - both
     - each reset acts by its own row. A host reset drops a write that the
       ``clk`` side has not taken before it sees ``hresetn`` fall, a held
       table write too, and a core reset then drops a write that the
       ``clk`` side took but the core had not finished before the core
       reset reached the engine

The minimum low times stay 16 ``clk`` cycles for ``rst_n`` and 4 ``hclk``
cycles for ``hresetn``, with both clocks running. Either reset alone
defines its own domain from an unknown state. The ``hclk`` side's payload
registers have no reset and matter only once a request is raised.

Like release 1.1, the change is made as an ECO on the previous release's
routed top, release 1.1's, with the same stages (``tools/layout_fix.mk``).

Release 1.3 change
~~~~~~~~~~~~~~~~~~

Release 1.3 adds metal and Activ fill to both levels, so that the block
meets the kit's density rules as a hard block. Without fill the assembled
block is below the kit's global minimum on Activ and on every metal
(Metal2 11.3% against 35%), and a chip cannot fill inside a block whose
abstract obstructs every layer. No RTL changes, and no cell, wire or net
of the database changes either.

Fill is the last stage of each level (``scripts/fill.py`` and
``flow/fill/fill.tcl``, settings in ``flow/fill/fill.json``). It reads the
routed GDS and DEF, draws the fill into a copy of the GDS on the kit's
filler datatype (22) in the level's own top cell, and adds the same metal
shapes as fill to a copy of the routed database, from which it extracts
each corner. The routed database that an ECO starts from holds no fill, so
an ECO routes on release 1.2's tracks and the fill stage then runs again
on its result. The kit's own generator is not used. It fills only inside a
seal ring, which a block has not, and it knows nothing of the clock nets,
the SRAM bands or the other level's straps. The project's script finds
every object by query: the shapes of each layer and the cell instances
from the GDS, and the clock nets, their routing and the named regions
from the DEF.

.. list-table:: What each level fills
   :header-rows: 1

   * - Level
     - Layers
     - Where
   * - ``antenna_quad``
     - Activ, Metal1 to TopMetal1
     - its own outline
   * - ``antenna_quad``
     - TopMetal2
     - the lanes between the top's TopMetal2 straps
   * - ``riverbed_cpc``
     - Activ, Metal1 to TopMetal2
     - the strip, the channels and the margins, never over a partition

The partition's filled GDS stands for each of its four copies, so the
assembled block holds both levels' fill. The top's density is judged on
that assembled GDS, in 800 um windows that span the partition edges and
the channels. The top's TopMetal2 straps (5 um every 20 um, lower edges at
y = 11.28 + 20k um) cross the partitions, and the partition's own sign-off
judges TopMetal2 density too, so the partition fills the 15 um lanes
between the straps, 3.1 um clear of them. Its settings hold the lanes in
the partition's frame, for the partitions at y = 301.3 um. The top's fill
stage refuses any fill shape that touches a drawn shape of its layer in
the assembled GDS, which no spacing rule reports, and the top's drc checks
the spacing.

Each fill shape is a rectangle. A grid of tiles cuts the free area, and
each piece gives the largest rectangle of its decomposition, kept if it is
at least the minimum width and area. Shapes therefore keep the grid's gap
between them and have no notch.

.. list-table:: Fill shapes and spacings (um)
   :header-rows: 1

   * - Layers
     - Tile (x by y), gap
     - Minimum width, area
     - Spacing to drawn shapes
   * - Metal1, Metal3
     - 2.0 by 4.0, 0.5
     - 1.0, 1.5 um2
     - 0.5 (kit 0.42)
   * - Metal2, Metal4
     - 4.0 by 2.0, 0.5
     - 1.0, 1.5 um2
     - 0.5
   * - Metal5
     - 2.0 by 4.0, 1.0
     - 1.0, 1.5 um2
     - 0.5
   * - TopMetal1, TopMetal2
     - 9.0 by 9.0 (9.0 by 8.8 in the lanes), 3.1
     - 5.0, 25 um2
     - 3.1 (kit 3.0)
   * - Activ
     - 4.0 by 4.0, 0.6
     - 1.0, 1.5 um2
     - 0.3 from every cell outline, Activ 0.42, GatPoly and Cont 1.1,
       NWell and nBuLay edges 1.0, PWell block edge 1.5

The tiles are long across each layer's preferred direction, so that most
pieces between parallel wires are whole rectangles. The Metal5 gap keeps
the partition's Metal5, which carries only straps and a few nets, under
the 60% maximum. Metal fill stays 0.5 um inside its level's outline and
TopMetal fill 3.1 um, so fill of two levels is at least 1 um apart at a
partition edge, and 6.2 um on the top metals.

Activ can only be filled where no cell stands. The rows are filled with
filler cells to the core edge, so Activ fill lies in the SRAM halos, the
core margins, the channels and the snapshot corridor outside its columns.

Keep-outs:

* Clock nets (every net that the DEF marks ``USE CLOCK``) keep 1.5 um on
  their own layer, and no fill lies over or under them on the layers next
  to theirs within 0.5 um of the wire.
* The three snapshot register columns get no fill on Metal1 to Metal5.
* No fill lies on Metal1 to Metal4, which the SRAM's own layout uses, over
  an SRAM or within 6 um of its outline. The band keeps the pins and their
  access clear.
* Nets of the worst paths get a keep-out only where the extracted timing
  below calls for one.

The fill stage's database holds the fill, so the extraction that follows
it, sign-off's and the layout flow's, reads the fill as conductors on its
layers. Flat timing of both levels runs on the filled parasitics at the
slow and fast corners in both modes, against the same sessions without
fill (``make check-fill-timing``). The hand-off SPEF of each level is the
filled one. The thinnest margins before fill are the top's ``hresetn``
bound (+0.104 ns), flat hold (+0.049 ns) and the configuration broadcast
into the partitions.

Release 1.4 change
~~~~~~~~~~~~~~~~~~

Release 1.4 lowers the workload's power by at least 20%, from 60.69 mW to
at most 48.5 mW for the block at the typical corner, with every other target
held. Most of release 1.3's power is clock power that the function does not
need: a flip-flop on the ungated ``clk`` costs about 4.9 uW whether or not
it loads, and the buffers that feed it cost about as much again. Release 1.4
therefore adds clock gates in the RTL in front of registers that hold for
most cycles, and both levels are implemented again through the whole flow.
No port, pin or outline changes, so the abstract that the chip holds stays
release 1.3's. The pin placer follows the netlist, so each level's
floorplan takes every pin from release 1.0's floorplan DEF instead
(``flow/common/pins.tcl``).

Where the power goes
^^^^^^^^^^^^^^^^^^^^

The figures are sign-off's ``power`` check on the workload run
(``+test=workload +seed=1``, 44,725 ``clk`` cycles), whose activity comes
from the routed netlists. Each partition counts with its own run. The
groups come from the check's instance table, with each flip-flop put behind
a gate or on the free clock by tracing its clock pin back through the tree
(``scripts/power_table.py``). The commands and the full tables are in the
power record (``runs/power.rst``).

.. list-table:: Release 1.3 power by level and group (mW)
   :header-rows: 1

   * - Group
     - One ``antenna_quad``
     - Top's own logic
   * - Flip-flops on the free clocks
     - 2.56 (527)
     - 5.23 (1,201: 901 in the configuration engine, report queue, symbol
       sequencer and combiner at 4.38, the rest on ``hclk``, in the reset
       pipe and in the aiding shadow)
   * - Flip-flops behind a gate
     - 2.92 (3,236 behind the window gate, open 13% of cycles)
     - 5.87 (2,031: 768 snapshot flip-flops at 4.98, 1,156 behind the
       window gate at 0.80)
   * - Clock buffers
     - 2.55 (789)
     - 5.65 (1,027)
   * - Hold cells
     - 0.05
     - 0.81
   * - Other logic
     - 0.72
     - 6.19, mostly the snapshot bus repeaters
   * - SRAMs
     - 0.39
     - 0.16
   * - Level
     - 9.19
     - 23.93

The block's 60.69 mW is four partitions at 36.76 mW and the top at 23.93
mW. The SRAMs are enabled only on access and cost under 3%. The snapshot
bus's activity is the function's, since its data is random and valid in 53%
of cycles, and stays.

Power goals
^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Level
     - Release 1.3
     - Goal
     - Source of the saving
   * - ``antenna_quad``
     - 9.19 mW
     - at most 7.0 mW
     - gates on 481 of the 527 free flip-flops and on 1,612 of the window's
       3,236, and the buffers below them
   * - top's own logic
     - 23.93 mW
     - at most 20.5 mW, the rest of the block's goal
     - gates on the configuration engine, report queue, combiner and
       cross-aiding shadow, and on the window's combiner registers
   * - block
     - 60.69 mW
     - at most 48.5 mW (4 x 7.0 + 20.5)
     -

Each partition's sign-off configuration holds its goal on ``power_mw``, and
the top's holds the block's, which counts each partition at its own run.

Clock gates
^^^^^^^^^^^

Every gate is a ``clock_gate`` instance (``sg13g2_slgcp_1``) with its test
enable on ``test_mode``, one for each group of registers that share a load
condition. A gate's enable is the group's existing load condition, so every
register holds exactly the value of release 1.3 at every edge and keeps its
name. Registers that load every cycle from a value that rarely changes (the
partition's gain and sample ports, the combiner's calibration write data) have an
enable of "next value differs from the stored one", which is also held open
while the reset is asserted, so that no register starts from an unknown
value. Groups have at least 8 flip-flops as a rule, because a gate costs
about as much as one or two flip-flops. Every register stays a scan
register, and in scan shift ``test_mode`` holds every gate open, so the
chains shift through the gated groups as through the others.

The duty is the share of ``clk`` edges with the enable high on the workload
run.

.. list-table:: Gates of ``antenna_quad``
   :header-rows: 1

   * - Gate
     - Clock
     - Registers
     - Enable
     - Duty
   * - ``u_config.u_gain_gate``
     - ``clk``
     - 32 (``kp``, ``ki``)
     - gain ports differ from the registers, or reset
     - 0.08%
   * - ``u_config.u_request_gate``
     - ``clk``
     - 73 (request fields)
     - ``cfg_req`` (port)
     - 0.58%
   * - ``u_config.u_read_gate``
     - ``clk``
     - 64 (``cfg_rdata``)
     - ``returned`` (register)
     - 0.58%
   * - ``u_sequencer.u_gate``
     - ``clk``
     - 47 (window registers)
     - start, running, or the spectrum index away from its idle value
     - 12.4%
   * - ``u_spectrum.u_sample_gate``, ``u_data_gate``, ``u_address_gate``,
       ``u_index_gate``
     - ``clk``
     - 32, 32, 18, 9 (sample, write data, bank addresses, write index)
     - next value differs, or reset; the index on a write
     - 11 to 16%
   * - ``u_spectrum.banks[b].u_capture_gate``
     - ``clk``
     - 32 each (``captured``)
     - a read of bank b on the previous edge, or reset
     - 5.8%
   * - ``u_predictor.u_gap_gate``, ``u_prefetch_gate``
     - ``clk``
     - 8, 64 (gap, prefetch)
     - gap port differs (``gap`` loads every cycle) or start (``gap_step``
       loads at a start); a loop-state read on the previous edge
     - 0.08%, 5.8%
   * - ``u_filter.u_sum_gate``, ``u_term_gate``
     - ``clk``
     - 18, 20 (aiding sum and term)
     - ``error_valid`` (register), ``aid_in_valid`` (port)
     - 5.7%, 1.4%
   * - ``u_filter.u_row_gate``
     - window
     - 1,280 (carried state)
     - ``row_shift`` (register)
     - 1.5%
   * - ``u_predictor.slot[a].u_predict_gate``
     - window
     - 64 each (predicted rows)
     - ``predict_load`` for antenna a
     - 1.5%
   * - ``u_align.u_hold_gate``, ``u_correlator.u_sum_gate``
     - window
     - 38, 38
     - ``align_hold``, ``correlate`` (registers)
     - 3.1%, 6.2%

A capture register loads an SRAM's read data. It is gated on a read on the
previous edge, which is exact because the macro's output changes only on a
read edge, as its datasheet and the kit's model give; three new flags
(``read_landed``) carry the read to the gate. Left on the free clock are the
17 phase output registers, whose exact enable would be a long adder and
compare, and the port and state flags that load every cycle.

.. list-table:: Gates of the top
   :header-rows: 1

   * - Gate
     - Clock
     - Registers
     - Enable
     - Duty
   * - ``u_config_engine.u_request_gate``
     - ``clk``
     - 192 (gains, enables, table fields, address and write data)
     - idle with a request (state register and the crossing's request)
     - 3.1%
   * - ``u_config_engine.u_shadow_gate``, ``u_read_data_gate``
     - ``clk``
     - 44, 64
     - ``start``; a request or a table acknowledge
     - 0.02%, 6.0%
   * - ``u_report_queue`` pointer, drops, write data, capture, output and
       spare gates
     - ``clk``
     - 27, 16, 64, 64, 64, 64
     - each group's load condition (write, read, pop, drop, read done)
     - 0 to 11.5%
   * - ``u_combiner`` load, write data and capture gates
     - ``clk``
     - 9, 32, 32
     - a start or load, write data differs or reset, a calibration read
     - 3 to 6.4%
   * - ``u_cross_aiding.u_shadow_gate``
     - ``clk``
     - 64 (track enables)
     - ``start``
     - 0.02%
   * - ``u_combiner`` entry (32), term, beat (4) and report gates
     - window
     - 512 in 16-bit entries, 26, 64 to 91 each, 256
     - a fill of that entry; a term strobe; a phase for that beat; a report
     - 0.2 to 1.4%

No payload that crosses from ``hclk`` reaches a ``clk`` gate's enable, since
a crossing's payload is constrained only to its capture registers. Two
groups were tried and left out. The symbol sequencer's three gates (160
registers, about 0.76 mW) made the sign-off simulator's bench fail with
any other gate of the top (report words wrong in 9 of 12 runs), while the
four-state simulator's register traces equalled release 1.3's at every
step. The simulator orders the processes of two gated clocks of one edge
as it likes, and the sequencer's start and count registers feed gated
registers in the same cycle. The host-clock gates (175 registers, about
0.34 mW) deepened the ``hclk`` tree and cost the ``hresetn`` bound 0.08 ns,
its thinnest margin.

Enable timing
^^^^^^^^^^^^^

The gate's latch holds the enable while ``clk`` is high, so the enable must
settle before the rising edge at the gate's own clock pin, which comes
earlier than its registers' by the tree below it. An enable launched by a
register at the registers' arrival has the period less that difference,
less setup and uncertainty: about 7 ns at a leaf gate. An enable from a
partition port starts 5.0 ns into the cycle by the port budget, so it has
about 2 ns less the difference. Sign-off times every gate's enable, with
gated clock checks, in both modes at both corners, and the layout flow's
repair treats the gate pins as endpoints. On the routed partition
(``scripts/gate_report.tcl``, slow corner) the worst enable slack is
+0.98 ns, at the gain gate, whose enable compares the ``cfg_kp`` and
``cfg_ki`` ports with the registers.

Clock tree
^^^^^^^^^^

The tree builder takes each gate as a sink of the tree above it and
builds a tree of its own below it, with the buffers and leaf size of
release 1.3 (``sg13g2_buf_4`` to ``sg13g2_buf_16``, leaves of at most 8
sinks), and balances every register and SRAM clock pin to one insertion.
The placer puts each gate beside its registers, and the tree builder
takes most of the gate's stage from the tree above it; the partition's
insertion still grows by about 0.4 ns.

.. list-table:: Gates in the routed partition, slow corner
   :header-rows: 1

   * - Gate
     - Clock pin (ns)
     - Its registers (ns)
     - Buffer levels below
   * - window gate ``u_gate``
     - 0.65
     - 2.52 to 2.61, and the second-level gates at 1.41 to 2.06
     - 12
   * - second level, ``u_filter.u_row_gate`` (1,280 registers)
     - 1.41
     - 2.56 to 2.59
     - 7
   * - second level, predicted rows (64 registers each)
     - 1.68 to 1.79
     - 2.56 to 2.60
     - 4 to 5
   * - leaf gates on ``clk`` (8 to 73 registers)
     - 1.84 to 2.14
     - 2.54 to 2.64
     - 1 to 4

At the top the 55 gates' clock pins lie at 1.76 to 4.32 ns and their
registers at 4.72 to 4.95 ns, and the worst enable slack is +0.25 ns, at
the report queue's write-data gate.

The partition's insertion is about 2.6 ns at the slow corner (release 1.3:
2.2 ns). The top balances the partition pins by the insertion in the
partition's timing view, so the flat insertion grows by about the same, and
the flat skew bound of 0.7 ns is held as in release 1.3, by the balance at
the partition pins; the release's figures are in the power record.
The gated partition's tree has 1,116 buffers against 789, since a gated
group needs leaves of its own, but most of them lie below a gate.

Power recovery
^^^^^^^^^^^^^^

After the routed repair, a scripted stage (``flow/<level>/power.tcl``,
``5_4_power``) extracts both corners, sizes down cells on paths whose
setup slack at the slow corner is above 0.3 ns, and routes only the nets
of resized cells again; the clock tree and hold cells stay. Combinational
logic is 0.77 mW of a partition and the repeaters most of the top's
7.0 mW, so the stage is worth a few percent of the level at most.

Calibration SRAM corner
^^^^^^^^^^^^^^^^^^^^^^^

Release 1.2's ECO found the tracks full near the calibration SRAM's top
right corner (x 2920 to 3110, y 70 to 230 um) and routed every signal net
again. The global route of each top is mapped from its congestion report
(``scripts/congestion_map.py``), which lists every gcell edge whose demand
exceeds the capacity left by the layer adjustments; the table sums the
excess in tracks.

.. list-table:: Global-route demand over the adjusted capacity (tracks)
   :header-rows: 1

   * - Top
     - Corner window
     - Band above the SRAM (x 2600 to 3100, y 120 to 300 um)
     - Whole top
   * - release 1.0, the start of releases 1.1 to 1.3
     - 871
     - 2,747
     - 3,686
   * - release 1.4
     - 436
     - 1,631
     - 3,499

The hot spot is still there, about half as large. The map shows it as one
of two bands, each over the pin edge of a south-edge SRAM (the calibration
SRAM and the report queue's), where the placer gathers the SRAM's own
logic, the combiner and the report queue, against the edge. Nearly all of
the excess is horizontal, on Metal3 and Metal5, whose capacity the layer
adjustments halve and cut by 15%. Every real track is free there, and the
full route of release 1.4 closes with no violation. The fix at the cause is
a placement density limit over the band above each SRAM's pin edge; it is
not part of release 1.4.

.. figure:: riverbed_cpc_congestion.png

   Release 1.4's top, x 900 to 3300 um and y 0 to 310 um: gcells over the
   adjusted capacity (darker for more tracks), the two south-edge SRAMs in
   blue and the corner window in black. Drawn by
   ``scripts/congestion_map.py`` from ``5_1_grt.congestion.rpt`` of
   ``build/power/layout/riverbed_cpc`` with ``--area 900 0 3300 310
   --scale 0.5``.

Release 1.5 change
~~~~~~~~~~~~~~~~~~

Release 1.5 mends two rules of the interface reference (Crossing and
ordering, and the reset table's ``hresetn`` row) in the top's configuration
path. The configuration engine counts a table access that waits for the
end of a window as busy, so that the symbol sequencer holds the next start
behind it; and the AHB slave holds a read's crossing request off while
``hresetn`` is low and in the first ``hclk`` cycle after, by one register
that ``hresetn`` clears, and queues such a read. No port, partition or
register of the map changes, and the partition keeps release 1.4's layout.

The change is made as an ECO on release 1.4's routed top, as releases 1.1
and 1.2 were made on release 1.0's. The power build makes release 1.4's
layout from release 1.4's sources, the copy without
``eco/host_access.patch``, and the change stages of release 1.1
(``flow/riverbed_cpc/change.tcl`` and ``change_repair.tcl``) carry the
mended RTL into its routed top: the RTL is synthesized with the same
script, the fan-in cones of the registers whose next state differs
(``eco/host_access.registers``: 170 registers of the symbol sequencer, the
configuration engine, the crossing's payload and the slave's state) are
copied into the routed database, the dead gates are swept, and the new
register ``u_ahb_slave.running`` joins a leaf of the ``hclk`` tree and an
``hclk`` scan chain. The repair rounds size and buffer the change's nets
alone for slew and capacitance, and every net for timing. The clock tree
stays release 1.4's, so the flat insertion stays within the limit; a top
built again through the whole flow from the mended RTL reached the
partition pins about 0.3 ns later and missed it. The top is then filled,
and its timing views are written from its filled parasitics.

Release 1.6 change
~~~~~~~~~~~~~~~~~~

Release 1.6 extends the first mend of release 1.5 to an access that waits
behind another in the crossing. The crossing holds one request at a time, so
a transfer that the host shows during a window behind a posted table write
raises its request only once the write's handshake has returned, about 20
cycles after the engine makes the write. The sequencer had taken the next
start by then, and a read waited for that symbol's window too.

The AHB slave now marks a transfer that waits for the crossing while it sees
a window, through a two-stage synchronizer of the sequencer's ``window`` into
``hclk`` (``u_ahb_crossing.u_window_sync``). It raises ``host_hold`` from
then until three ``hclk`` edges after the transfer's own request is taken,
and a second synchronizer (``u_ahb_crossing.u_hold_sync``) brings it into
``clk``. The configuration engine counts as busy both that hold and a request
that the crossing holds but the engine has not yet taken, so the sequencer
holds the start until the marked transfer has reached the engine, whose
waiting state then holds it as before. ``host_hold`` falls 40 ns after the
transfer's request rises, and the request is seen in ``clk`` at most about
34 ns after it rises, so the two overlap at every phase of the clocks. A
transfer that the host shows after the window has ended is not marked, so a
stream of accesses holds each start for at most two accesses and one
handshake. No port, partition or register of the map changes.

The change is made as an ECO on release 1.5's routed top with release 1.5's
change stages. The cones of the 82 symbol sequencer registers whose next
state differs (``eco/table_order.registers``) are copied in, and the eight
new registers join leaves of their own clock's tree and a scan chain of that
clock: the two stages of the hold synchronizer on ``clk``, and the two of the
window synchronizer and four slave registers on ``hclk``. Both trees
otherwise stay release 1.5's.

Outline
~~~~~~~

The outline derived at the first full pass is a limit of the
specification, held by a goal on ``die_area_um2`` at each level of the
sign-off configuration.

.. list-table::
   :header-rows: 1

   * - Level
     - Die (um)
     - Area (um2)
     - Limit (um2)
   * - ``antenna_quad``
     - 1076.64 x 1186.92, core 1067.04 x 1179.36
     - 1,277,885
     - at most 1,278,000
   * - ``riverbed_cpc``
     - 4376.16 x 1512.00
     - 6,616,754
     - at most 6,617,000

The partition outline comes from the routed partition (``make
check-utilization`` on commit ``8bb8493``): cells of
410,426 um2 and SRAMs of 252,620 um2 in a core of 1,258,424 um2 give 52.7%
utilization against the 53% target. The top places the four partitions
with channels of 19.68 to 20.16 um between them above a south strip
287.28 um tall.
