Riverbed-CPC interface
======================

This document gives what is seen at the ports and registers of
``riverbed_cpc``. Numeric formats, the report format and the loop
arithmetic are those of the specification (sections Numeric formats and
Report format). All ``clk`` ports are sampled and driven on the rising edge
of ``clk``, and all AHB ports on the rising edge of ``hclk``.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Side
     - Function
   * - ``clk``
     - in
     - 1
     -
     - south
     - core clock, 118 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     - south
     - core reset, active low
   * - ``hclk``
     - in
     - 1
     -
     - south
     - AHB clock, 50 MHz
   * - ``hresetn``
     - in
     - 1
     - ``hclk``
     - south
     - AHB reset, active low, released synchronously to ``hclk``
   * - ``sample<p>_valid``
     - in
     - 1
     - ``clk``
     - north
     - sample strobe of partition p, p = 0 to 3
   * - ``sample<p>_start``
     - in
     - 1
     - ``clk``
     - north
     - first sample of a symbol
   * - ``sample<p>_i``, ``sample<p>_q``
     - in
     - 16
     - ``clk``
     - north
     - sample, signed
   * - ``snap_in_valid``
     - in
     - 1
     - ``clk``
     - west
     - snapshot beat
   * - ``snap_in_data``
     - in
     - 256
     - ``clk``
     - west
     - snapshot data
   * - ``snap_out_valid``
     - out
     - 1
     - ``clk``
     - east
     - ``snap_in_valid`` three cycles later
   * - ``snap_out_data``
     - out
     - 256
     - ``clk``
     - east
     - data of the last beat, three cycles later
   * - ``report_valid``
     - out
     - 1
     - ``clk``
     - south
     - report word valid
   * - ``report_data``
     - out
     - 64
     - ``clk``
     - south
     - report word
   * - ``report_ready``
     - in
     - 1
     - ``clk``
     - south
     - receiver takes the word
   * - ``ahb_sel``, ``ahb_write``, ``ahb_ready``
     - in
     - 1
     - ``hclk``
     - south
     - AHB-Lite HSEL, HWRITE, HREADY
   * - ``ahb_addr``
     - in
     - 16
     - ``hclk``
     - south
     - HADDR
   * - ``ahb_trans``
     - in
     - 2
     - ``hclk``
     - south
     - HTRANS
   * - ``ahb_size``
     - in
     - 3
     - ``hclk``
     - south
     - HSIZE
   * - ``ahb_wdata``
     - in
     - 32
     - ``hclk``
     - south
     - HWDATA
   * - ``ahb_readyout``
     - out
     - 1
     - ``hclk``
     - south
     - HREADYOUT
   * - ``ahb_resp``
     - out
     - 1
     - ``hclk``
     - south
     - HRESP, 1 for ERROR
   * - ``ahb_rdata``
     - out
     - 32
     - ``hclk``
     - south
     - HRDATA
   * - ``test_mode``, ``scan_en``
     - in
     - 1
     -
     - south
     - held at 0 in operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 20
     -
     - south
     - scan chains; ``scan_out`` is 0 in operation

Samples
-------

Each sample port carries one symbol of 512 samples, antenna-major (sample n
is local antenna n div 128, comb subcarrier n mod 128), with
``sample<p>_start`` on sample 0. Samples need not be consecutive in time.
Partition p holds global antennas 4p to 4p+3.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - start with a free bank
     - symbol accepted
   * - start while a symbol is being filled
     - the partial symbol is discarded and filling restarts
   * - start with no free bank (one bank still being read by a window, the
       other pending)
     - the sample and every later sample up to the next start are refused,
       and each adds 1 to ``SAMPLE_REFUSED_p``
   * - valid sample with no symbol open (after the 512 samples of an
       accepted symbol, or before any start)
     - ignored, not counted
   * - any sample while the core is in reset
     - lost, not counted

A symbol is processed when all four ports have completed it and the four
completions lie within 255 cycles of each other. If one port's completed
symbol has waited 256 cycles without the other three, every waiting symbol
is dropped and ``SYMBOL_DROPS`` increments. The next processed symbol then
advances every track's prediction by one extra symbol for each drop (up to
14), and its reports carry the skipped bit. A port whose second symbol
completes while its first still waits keeps only the second.

If all four symbols are complete while the previous symbol's window is still
running, the start waits for the window to end and for a table access that
arrived during it. The largest offset allowed between the four sample ports
is therefore 255 cycles, measured between the cycles in which each port's
last sample is accepted.

Reports
-------

Every processed symbol gives one 4-word report for each track that was
enabled at its start, in track order. Words are sent in order, one per cycle
at most, with ``report_valid`` high until taken (``report_ready`` high at the
clock edge). ``report_data`` is stable while ``report_valid`` is high and not
taken. Reports of one symbol never mix with another's: every word carries the
values computed for the symbol counted in word 0.

With ``report_ready`` held low, the queue keeps the first 64 reports of a
backlog and drops the later ones whole, adding 1 to ``REPORT_DROPS`` for
each. A dropped report never leaves part of itself on the port. The loops
update and the common term is applied whether or not a report is kept.

A core reset empties the queue; a word on the port is withdrawn
(``report_valid`` low) from the cycle the reset reaches the queue.

Snapshot bus
------------

``snap_out_valid`` equals ``snap_in_valid`` three ``clk`` cycles earlier.
When ``snap_out_valid`` is high, ``snap_out_data`` equals ``snap_in_data``
of that beat. When it is low, ``snap_out_data`` holds the data of the last
beat to reach the third stage, which after a core reset can be a beat that
the reset lost. A core reset clears the three valid stages, so
``snap_out_valid`` is low during reset and for three cycles after; beats
offered during reset are lost.

AHB slave
---------

The slave follows AHB-Lite. A transfer starts when ``ahb_sel``,
``ahb_trans[1]`` and ``ahb_ready`` are high at an ``hclk`` edge (IDLE and
BUSY are answered OKAY with no wait). ERROR uses the two-cycle response:
``ahb_readyout`` low with ``ahb_resp`` high, then both high.

Every access is a 32-bit word access. A transfer is answered ERROR, with no
effect, when:

* ``ahb_size`` is not 2 or ``ahb_addr[1:0]`` is not 0;
* the address is not in the register map;
* it writes a read-only register;
* it is behind the crossing (every address but ``ID`` and ``STATUS``) while
  the core is in reset or being released, as seen by the slave.

Register map
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x0000
     - ``ID``
     - RO
     - 0x52435043
     - identification, answered at once
   * - 0x0004
     - ``STATUS``
     - RO
     - 0
     - bit 0: core in reset or being released; bit 1: a request is in the
       crossing; answered at once, read at the end of its address phase, so
       a ``STATUS`` read directly behind a write shows that write in bit 1
       only if the write waited for the crossing
   * - 0x0010
     - ``LOOP_KP``
     - RW
     - 0
     - [15:0] kp
   * - 0x0014
     - ``LOOP_KI``
     - RW
     - 0
     - [15:0] ki
   * - 0x0018
     - ``AID_GAIN``
     - RW
     - 0
     - [11:0] aid_gain
   * - 0x0020
     - ``TRACK_ENABLE_LO``
     - RW
     - 0
     - bit t enables track t, tracks 0 to 31
   * - 0x0024
     - ``TRACK_ENABLE_HI``
     - RW
     - 0
     - bit t - 32 enables track t, tracks 32 to 63
   * - 0x0030
     - ``SYMBOL_COUNT``
     - RO
     - 0
     - [17:0] symbols started since core reset
   * - 0x0034
     - ``SYMBOL_DROPS``
     - RO
     - 0
     - [15:0] dropped symbols, saturating
   * - 0x0038
     - ``REPORT_DROPS``
     - RO
     - 0
     - [15:0] dropped reports, saturating
   * - 0x003C
     - ``QUEUE_LEVEL``
     - RW
     - 0
     - [6:0] reports held in the queue, [22:16] highest level since the
       core reset or the last write of this register; a write sets
       [22:16] to the level and stores no data
   * - 0x0040 + 4p
     - ``SAMPLE_REFUSED_p``
     - RO
     - 0
     - [15:0] refused samples of partition p, saturating
   * - 0x1000 + 4(16s + g)
     - ``CALIBRATION``
     - RW table
     - kept
     - calibration word of subband s, global antenna g: [15:0] phase
       offset in 2^-16 cycle, [31:16] stored only
   * - 0x2000 + 8(16t + g)
     - ``LOOP_STATE`` low half
     - RW table
     - kept
     - bits 31:0 of the loop-state word of track t, global antenna g
   * - 0x2004 + 8(16t + g)
     - ``LOOP_STATE`` high half
     - RW table
     - kept
     - bits 63:32 of that word

Unused register bits read 0 and ignore writes. Registers reset with the
core reset; the tables keep their contents through it. The tables have
random contents after power-up.

Queue level
~~~~~~~~~~~

``QUEUE_LEVEL`` lets the host watch the report backlog build before any
report is lost. Bits [6:0] give the number of whole reports in the queue:
the words of accepted reports not yet taken from the port (in the SRAM,
still to be written, read from it or waiting in the output stage), divided
by four and rounded down. A report
counts from the cycle after it is accepted until its first word is taken
from the port, so the level rises by one in the cycle after a report is
accepted and falls by one in the cycle after the first word of a report is
taken. A dropped report never counts. The level runs from 0 to 64. With
``report_ready`` held low it reaches 64 at the 64th report of a backlog and
stays there while later reports are dropped.

The drop rule counts the words in the SRAM alone, so the level tells the
host how close the queue is to a loss as follows. A report that arrives at
a level of 62 or less is always kept, and one that arrives at 64 is always
dropped. At 63 it is kept only if at most 252 of those words are in the
SRAM, which depends on the words held in the output stage, so a report can
be lost while both fields read 63.

Bits [22:16] hold the highest level of every ``clk`` cycle since the core
reset or since the cycle in which the last write of ``QUEUE_LEVEL`` was
applied, that cycle and the next included. A report accepted or a word
taken in the write's own cycle changes the level in the next cycle, so the
write meets it as the table below gives. A read returns the level of the cycle in
which the ``clk`` side takes the read, with [22:16] counting that cycle
too, so [22:16] is never below [6:0]. A write stores none of its data. It
is posted and takes the crossing like any register write.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - write applied in a cycle in which no report is accepted and no first
       word is taken
     - [22:16] becomes the level
   * - write applied in the cycle in which a report is accepted
     - [22:16] becomes the level with that report, one above the level of
       the cycle
   * - write applied in the cycle in which the first word of a report is
       taken
     - [22:16] becomes the level of the cycle, with that report still
       counted
   * - write applied in a cycle in which a report is accepted and a first
       word is taken
     - [22:16] becomes the level of the cycle, which does not change
   * - ``rst_n`` alone, in mid-traffic
     - the queue is emptied and both fields read 0 from the cycle the core
       reset reaches the queue; reads get ERROR until ``STATUS`` bit 0
       reads 0
   * - first read after ``STATUS`` bit 0 reads 0 again
     - returns 0 in both fields, unless a report has been accepted since
   * - ``hresetn`` alone, in mid-traffic
     - both fields keep counting; a ``QUEUE_LEVEL`` write in the crossing
       is applied or dropped as the reset table gives
   * - first read after ``hresetn`` rises
     - waits until the ``clk`` side is idle and returns the level and the
       highest level since the core reset or the last write that was
       applied
   * - both resets
     - as the core reset alone

Crossing and ordering
~~~~~~~~~~~~~~~~~~~~~

Every address but ``ID`` and ``STATUS`` is behind a crossing into the
``clk`` domain, which holds one request at a time, in order of arrival.

* Writes are posted. A write completes (OKAY) as soon as the crossing takes
  it. If the crossing still holds an earlier request, the write waits
  (``ahb_readyout`` low) until the crossing is free.
* Reads wait until the data returns from the ``clk`` domain.
* A register write takes effect at the fourth ``clk`` edge after its
  request rises, when the ``clk`` side is idle. A register read returns the
  value after all earlier writes.
* Table accesses (``CALIBRATION`` and ``LOOP_STATE``) are carried out only
  outside a processing window, which lasts from a start to the last report
  word of that symbol written into the queue (565 cycles from a start to
  the earliest next start). An access that arrives during a window waits
  for its end and is carried out before the next symbol's start, whether
  the engine already holds it or it waits behind another access in the
  crossing. A table read can therefore hold the bus for up to 800 ``clk``
  cycles; a table write is posted and delays only the next crossing access.
* A start that is due at the end of a window waits for at most two table
  accesses: the one that the crossing took during the window and the one
  that waited behind it. The second reaches the ``clk`` side once the
  crossing's handshake for the first has returned, up to 32 cycles after
  the first is made. An access that the host shows after the window has
  ended may go after the start, so a stream of table accesses never holds
  a start long enough to drop a symbol. Outside a window, a table access and
  a start that reach the ``clk`` side within two cycles of each other are
  made in either order.
* Gains and track enables are copied to shadows at each start. A register
  write applied in the ``clk`` domain before a start is used for that whole
  symbol; one applied after it is used from the next start. The order
  between a start and a register write that arrive within a few cycles of
  each other is free, but a symbol never uses a mix of old and new values.
* A table write made during a window is used from the next symbol on. A
  table read returns the value after every update of the windows that ended
  before it was carried out.
* The engine and the host never meet on one table word in one cycle: the
  engine owns the tables during a window and the host outside it.

Loop-state words are 64 bits wide and pass through two holding registers in
the slave. A write of the low half loads the write holding register and does
nothing else. A write of the high half commits the whole word, high half from
this write and low half from the write holding register. A read of the low
half reads the whole word, returns the low half and loads the high half into
the read holding register. A read of the high half returns the read holding
register, without a crossing access. Software writes low then high, and
reads low then high. Two halves read across a window start come from one
word read, so they always belong to one symbol.

Resets
~~~~~~

.. list-table::
   :header-rows: 1

   * - Event
     - Outcome
   * - ``rst_n`` low
     - the core's registers, counters, queue and snapshot valids take the
       reset just after the 15th ``clk`` edge after ``rst_n`` falls, the
       last edge at which the core runs (a loop-state write, a report word
       taken, a snapshot beat delivered); the tables keep their contents;
       ``STATUS`` bit 0 reads 1 within six ``hclk`` cycles, before the core
       resets, and crossing accesses get ERROR until it reads 0 again
   * - ``rst_n`` high
     - the core leaves reset just after the 15th ``clk`` edge after
       ``rst_n`` rises, so the 16th is the first at which a sample is
       taken; ``STATUS`` bit 0 clears within six ``hclk`` cycles after
       that, and the ``clk`` side starts the first crossing access 16
       cycles after the core leaves reset
   * - ``rst_n`` low during a crossing read
     - answered OKAY, with the values of the cycle in which the ``clk``
       side took it, if its data reach the slave before the core reset
       state; otherwise ERROR, with no effect
   * - ``rst_n`` low after a table write answered OKAY
     - carried out, before the core reset if the ``clk`` side finished it
       and otherwise once the core leaves reset; while it waits ``STATUS``
       bit 1 reads 1. A host reset drops a write held over the core reset
       if it falls less than 28 cycles after ``rst_n`` rises and leaves it
       carried out if it falls more than 29 cycles after (``both``, and
       the section below). A write that the
       engine finishes in the last three cycles before the reset nets
       assert is applied again with the same word, and a loop-state update
       made by a window in between is then overwritten
   * - ``rst_n`` low after a register write answered OKAY
     - the register reads its reset value after the reset
   * - ``hresetn`` low
     - the slave and the crossing's ``hclk`` side reset at once, both
       loop-state holding registers clear to 0, and the slave drives
       ``ahb_readyout`` high with OKAY. A transfer shown while ``hresetn``
       is low is not taken: the slave raises no crossing request, leaves the
       crossing's payload unchanged and carries nothing out. A write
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
   * - ``hresetn`` high
     - the slave accepts a transfer in the first ``hclk`` cycle; a crossing
       access then waits until the ``clk`` side is idle
   * - both
     - each reset acts by its own row. A host reset drops a write that
       the ``clk`` side has not taken before it sees ``hresetn`` fall, a
       table write held through a core reset too, and a core reset then
       drops a write that the ``clk`` side took but the core had not
       finished before the core reset reached the engine

Minimum low times are 16 ``clk`` cycles for ``rst_n`` and 4 ``hclk``
cycles for ``hresetn``, with both clocks running. Each reset alone defines
its own domain from an unknown state.

A low half answered ERROR does not load the write holding register, which
keeps the last low half answered OKAY. A high half answered OKAY after it
commits that older low half, so software that sees an ERROR on either half
writes both halves again.

Releases 1.0 and 1.1 reset the core five cycles after ``rst_n`` changes,
and a posted write answered OKAY can be lost across a core reset there
(design review, Q3).

Host reset after a core reset
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The ``clk`` side starts a table write held over a core reset at the 31st
``clk`` edge after ``rst_n`` rises, the first at which it may start a
request. It sees ``hresetn`` through a two-stage synchronizer, so it starts
the write only if ``hresetn`` was still high at the 29th edge. Because
``rst_n`` is asynchronous to ``clk``, that edge comes 28 to 29 cycles after
``rst_n`` rises, by the phase of ``clk`` at the rise.

.. list-table::
   :header-rows: 1

   * - ``hresetn`` falls, ``clk`` cycles after ``rst_n`` rises
     - Held table write
   * - less than 28
     - dropped
   * - 28 to 29
     - dropped if the fall comes before the 29th ``clk`` edge after the
       rise, carried out otherwise
   * - more than 29
     - carried out

A write posted as the core leaves reset, whose request rises before the
29th edge, meets the same cut-off. One whose request rises later follows
the ``hresetn`` row. ``STATUS`` bit 1 stays at 1 through the acknowledge,
long after the ``clk`` side has started the write, so software can't time
the cut-off with it.
