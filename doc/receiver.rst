Sensor receiver
===============

Each sensor has its own receiver (``lvds_rx``). It captures the four data
pairs with DELAYF and IDDRX2F cells, finds the bit and word boundaries of each
lane from the sync codes, lines the lanes up on SAV and writes four-pixel
entries into a gray-pointer FIFO. The core reads the FIFO in beats of ``PPC``
pixels. The receiver needs no training sequence, because ordinary lines carry
all the codes it uses.

Capture
-------

The sensor clock pair drives ECLKSYNCB, whose output is ``rx_eclk``. CLKDIVF
divides it by 2 into ``rx_sclk``. Its reset input is tied low, so
``rx_sclk`` runs whenever the sensor clock runs. A toggle flop on ``rx_sclk``
with an initial value and no reset drives ``sclk_toggle`` for the clock
monitor.

Every data pair passes a DELAYF and an IDDRX2F, which deliver four bits per
``rx_sclk`` cycle. Q0 is the earliest bit, and the sensor sends MSB first, so
Q0 … Q3 enter the lane shift register in that order. The IDDRX2F reset and
ALIGNWD inputs are tied low, because alignment is done in the fabric.

We expect a DDR clock at half the bit rate whose edges fall in the middle of
the data bits. The DELAYF adds delay to the data only. All four DELAYF cells of
a sensor take the setting from ``RXn_DELAY``. The cell cannot load a value, so
an ``osc``-domain controller holds LOADN low during the ``osc`` reset (tap 0)
and then moves one tap per three ``osc`` clocks towards the register value,
with DIRECTION set one clock before the MOVE pulse. A full sweep of 127 taps
takes 5.1 µs.

A delay change that moves a data edge across a sampling edge shifts that lane
by one bit. The lane then relocks on the next code, the line in progress is
corrupted and sync errors are counted. The host should therefore change
``RXn_DELAY`` during vertical blanking or accept one bad line.

Delay in simulation
~~~~~~~~~~~~~~~~~~~

Our DELAYF model delays every data edge by the tap count times 25 ps, the
step assumed in the LVDS receive budget. It is a transport delay, so a bit
shorter than the delay still passes, which matters in A from 90 taps (one bit
of 2.245 ns) upwards. The model queues each edge with its due time. A
nonblocking assignment with an intra-assignment delay would normally do
this, but Verilator 5.046 cancels the pending update at every new edge and
loses such bits.

The tap count follows the cell's control pins.

- LOADN low returns it to ``DEL_VALUE`` (0).
- Each falling MOVE edge steps one tap, up for DIRECTION 0 and down for 1,
  and the count stops at 0 and 127.
- CFLAG is high while the next step in the current direction would pass a
  limit.

The fixed insertion delay of the cell is left out.

Sampling window in simulation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Our IDDRX2F model has a window of ``SETUP_PS`` = 320 ps before and
``HOLD_PS`` = 320 ps after every ECLK edge. This is the 0.64 ns of setup plus
hold that the LVDS receive budget assumes, split evenly, and the split is
assumed as well. A sample whose data changed inside the window is a
pseudo-random bit, which stands in for the unknown value that Verilator
lacks. Each cell draws from its own xorshift generator, seeded from
``+iddr_seed`` (1 by default) mixed with a hash of the instance name, so the
lanes of both sensors draw different bits and a run with a given seed
repeats exactly. The runs that record the words the core took and the runs
that repeat them depend on that.

The model decides each sample 320 ps after its edge and changes Q 321 ps
after the rising SCLK edge, with the four latest samples, including the one
taken at that edge. The fabric takes Q at the next SCLK edge, so word
alignment and latency are those of the model without a window. The hold part
must stay below half the ECLK period (1.12 ns in A). At the end of a run the
testbench prints the samples that each lane took inside the window
(``IDDR camera n window_samples``), and ``+tap_log=1`` prints them at every
DELAYF step as well.

A lane gives code errors while its data edge lies within the window around a
sampling edge, and past the middle of the zone it has slipped by one bit. The
sampling edge sits at ``clock_ui`` of the bit. A lane offset of ``s`` bits
places the data edge on it at a delay of (``clock_ui`` − ``s``) bit times,
modulo the bit time, and the zone reaches 320 ps to either side of that
delay. Clock and data of one bit step share their jitter, so the jitter
cancels in the first zone. A zone one bit further out compares edges of two
steps and widens by up to twice the jitter. The table gives the zones for
the testbench's default sensor (clock in the middle of the bit, lane offsets
of 0, 0.08, 0.03 and 0.15 bit, 20 ps of jitter per step).

.. list-table::
   :header-rows: 1

   * - Lane
     - Edge in A (taps)
     - Zones in A (taps)
     - Edge in B (taps)
     - Zones in B (taps)
   * - 0
     - 44.9
     - 33 to 57, 121 to 127
     - 89.8
     - 77 to 102
   * - 1
     - 37.7
     - 25 to 50, 114 to 127
     - 75.4
     - 63 to 88
   * - 2
     - 42.2
     - 30 to 54, 118 to 127
     - 84.4
     - 72 to 97
   * - 3
     - 31.4
     - 19 to 44, 107 to 127
     - 62.9
     - 51 to 75

Some lane therefore gives errors at 19 to 57 and 107 to 127 taps in A, and
the clean settings are 0 to 18 and 58 to 106. In B errors come at 51 to 102
taps, and 0 to 50 and 103 to 127 are clean. Without the jitter the second
zones of A start at 122, 115, 120 and 109 taps.

``tb/top/window_probe.py`` checks the table. It steps ``RX0_DELAY`` from 0
to 127 in both variants, holds every setting for 2 µs, books the window
samples of each lane on its tap (more than 8 samples, because edges already
in the delay line at a step are sampled after it) and compares the zones with
the formula. A measured zone must contain the zone without jitter and lie
within the widened one. In the run of ``tb/top/window_probe.py --jobs 3`` on
e911222, every zone of B and the first zone of every lane in A were measured
exactly as computed. Of A's second zones, lane 3 started at 108 taps (107
with the jitter, 109 without), and the others at the widened figure. With
``--setup-ps 300`` the probe fails on seven of the eight lanes of A and B.

``tb_rx_window`` holds ``RX0_DELAY`` inside the zones, at 40 taps in A
(every lane) and 85 in B (lanes 0 to 2), for one frame time. ``SYNC_ERR0``
must count at least 16 errors and ``STATUS`` must show receiver 0 not
aligned, while sensor 1 of B stays aligned without errors. Back at 0 taps
receiver 0 aligns again and counts no error over the next frame time. With
the cell model of e911222 the case counted 180 errors in A and 230 in B. On the model without
a window it fails in both variants, with no error counted and receiver 0
aligned.

``tb_rx_delay`` sets ``RX0_DELAY`` while the core is held, to 100 taps in A
(2.5 ns, more than a bit) and to 115 in B, and moves it to 10 during video.
The three settings are clean, and the move crosses the data edge of every
lane, so every lane slips on the way down and relocks at the next codes.
B's case also moves ``RX1_DELAY`` from 20 to 45 during video, between clean
settings on the same side of the zone. No lane of sensor 1 slips, and its
video stays exact with no sync error.

The move passes through the zones within about 40 words of a line, longer
than the 32 words between SAV and EAV, so some lane sends random bits in a
code. What the core then does depends on the bits drawn. With
``iddr_seed`` 1 in A the core drops the frame in progress (8 sync errors, no
FIFO error), and the next one, whose key comes from it, is not compared. With
``iddr_seed`` 2 in B the frame stands with damaged words (3 sync errors, no
FIFO error), and the model is given the words that the core took (test
plan), so every frame is compared. The case fixes these seeds. With seed 2,
A also counts one FIFO error, and B drops the frame with seeds 1, 4 and 5.

Bit and word alignment
----------------------

A code is 12 ones followed by 24 zeros and then a flag word whose bit 11 is
set. Data are clamped to ``0x001`` … ``0xFFE``, so 24 consecutive zeros never
occur in data, and the pattern marks exactly one bit position in a code. Each
lane keeps the last 39 bits and compares the 36-bit pattern at the four bit
offsets of the newest nibble every clock. A hit gives the bit offset and the
clock in which each later word completes (one word every three clocks).

- The first hit after reset locks the lane.
- A hit that does not fall on the current word boundary relocks the lane and
  counts a sync error.
- A locked lane checks every code word by word. ``0xFFF`` must be followed by
  two zero words and a flag word with bit 11 set and bits 7 … 0 clear. SAV must
  follow EAV and EAV must follow SAV.

F and L are taken from the SAV flag word. The words between the SAV flag word
and the next ``0xFFF`` are the active words of the line. The receiver does not
count them and does not use ``H_TOTAL``, so B's alternating lines of 412 and
413 words need no special handling. Blanking lines carry no codes and are
ignored.

Lane deskew
-----------

Each lane writes its active words into a buffer of four words, tagged with
the first-word mark and the flags. A lane that has lost its place drops words
until the next first word. When every buffer holds a word, one word is taken
from each lane, so pixel ``4i + j`` of the entry comes from lane ``j``. The
first-word marks of the four lanes must agree. A mismatch or a buffer
overflow clears all buffers and counts a sync error, and the lanes restart at
the next SAV.

Skew limit
~~~~~~~~~~

The limit follows from the buffer depth and the word timing. A lane pushes
one word every three ``rx_sclk`` clocks, in a clock set by the nibble that
holds the word's last bit. A lane that trails the earliest lane by ``d`` bit
periods therefore pushes each word ``⌊(p + d) / 4⌋`` clocks later, where
``p`` (0 to 3) is the place of the earliest lane's last bit in its nibble,
counted from the first bit. Words are taken only when every buffer holds one,
and a push shows in the buffer's count one clock later. The earliest lane
pushes the fifth word of a line 12 clocks after its first, so its buffer
overflows unless the latest lane pushed its first word at least one clock
earlier. The deskew holds a lag of 11 clocks, which is ``p + d`` ≤ 47.

.. list-table::
   :header-rows: 1

   * - Skew, earliest to latest lane
     - Outcome
   * - up to 44 bit periods (98.8 ns in A, 197.5 ns in B)
     - held at every nibble phase
   * - 45, 46, 47 bit periods
     - held at 3, 2 and 1 of the four nibble phases
   * - 48 bit periods or more
     - overflow on every line

The nibble phase is the phase of CLKDIVF against the word stream. It is not
under the host's control and moves whenever the sensor clock stops inside a
word, so a skew of 45 to 47 bit periods can pass at one start and fail at the
next.

Over the limit the earliest buffer overflows on every line before the latest
lane holds a word. The buffers are cleared, no entry is written, and the
receiver never reports alignment. Sync errors count only after the first
aligned line, so the link shows:

- ``STATUS`` bit 4 or 5 clear (receiver not aligned)
- ``SYNC_ERRn`` at 0 and ``IRQ_STATUS`` bit 3 or 4 clear
- no frame in the core (``FRAME_CNTn`` stays 0), and black frames with
  ``FLAG`` high at the port while the sensor clock is present

The host must therefore judge the link by the alignment bit, since the count
stays at 0. ``tb_lane_skew`` and ``tb_lane_skew_over`` show these limits
(test plan). Skews over the limit were run at 48 bit periods only.

Receive FIFO
------------

An entry is 51 bits wide.

.. list-table::
   :header-rows: 1

   * - Bits
     - Content
   * - 50
     - first entry of the line (SOL)
   * - 49, 48
     - F and L of the line
   * - 47 … 0
     - pixels ``4i`` … ``4i + 3``, pixel ``4i`` in bits 11 … 0

One entry is written every three ``rx_sclk`` cycles, which is every 4 pixel
times in both variants. The core reads ``PPC`` pixels per core clock, which
is one pixel per pixel time. The read side splits an entry into 2 beats in A
and 4 in B and releases the entry after its last beat. The FIFO is 16 entries
deep and sits in 13 TRELLIS_DPR16X4 cells.

The depth follows from the peak fill, counted in entries.

- The start threshold of 8 beats is 4 entries in A and 2 in B.
- The write pointer reaches the core after one ``rx_sclk`` cycle and up to
  three core clocks, 7.3 pixel times in A and 4.3 in B, during which up to 2
  more entries arrive.
- While the core waits ``W`` core clocks before its first read,
  ``W · PPC / 4`` more entries arrive.
- One entry covers the phase of writes against reads, and one covers ±50 ppm
  and jitter. Over a line the offset moves writes against reads by
  1920 × 100 ppm = 0.2 pixels in A, and it does not build up, because the
  FIFO empties at the end of every line.

This gives 4 + 2 + W / 2 + 2 ≤ 16 in A and 2 + 2 + W / 4 + 2 ≤ 16 in B. The
core must therefore take the first beat of a line within 16 core clocks after
``rxq_level`` reaches 8 with ``rxq_sol`` at the head. B has room for 40. In
simulation with 256-pixel lines, the FIFO first overflows at a wait of 20
clocks in A and 52 in B. Once reading has started, reads follow
writes at the same rate and the threshold keeps at least one entry of lead,
so a step runs dry only if the sensor stops within the line.

A line is written only if its first entry finds room. If an entry of a line
finds the FIFO full, the rest of that line is dropped instead of being
spliced into the next, and a FIFO error is counted.

Core read port
~~~~~~~~~~~~~~

The port is show-ahead. The head beat is presented while ``rxq_valid`` is
high, and ``rxq_rd`` takes it.

.. list-table::
   :header-rows: 1

   * - Signal
     - Direction
     - Meaning
   * - ``rxq_valid``
     - out
     - a beat is available
   * - ``rxq_rd``
     - in
     - take the head beat, ignored while ``rxq_valid`` is low
   * - ``rxq_level[5:0]``
     - out
     - beats available, saturating at 63, 0 while ``rxq_valid`` is low
   * - ``rxq_sol``
     - out
     - the head beat is the first beat of a line
   * - ``rxq_first``, ``rxq_last``
     - out
     - F and L of that line, valid with ``rxq_sol``
   * - ``rxq_pix[PPC-1:0][11:0]``
     - out
     - pixels of the head beat, the lower column in lane 0
   * - ``sync_err``
     - out
     - one-clock pulse per code or deskew error event
   * - ``fifo_err``
     - out
     - one-clock pulse per overflow or per ``rxq_rd`` while ``rxq_valid`` is
       low

``rxq_sol``, ``rxq_first`` and ``rxq_last`` are low while ``rxq_valid`` is
low. ``aligned`` is an ``osc``-domain level. It is set by the first entry of
a line received with every lane locked and cleared by any sync error, by a
lane losing lock and by the receiver reset.

Resets
------

The receiver reset request is synchronized inside the receiver, asserted at
once and released after two ``rx_sclk`` edges. Each FIFO pointer is cleared
only by its own side's reset. Each side also sees the other side's reset
through a reset synchronizer, which is set at once and released after two of
its own clocks, and then through two more flops of its own clock. The stop
thus reaches the pointer enables on a clock edge, two edges after the reset,
and is held for the whole reset.

- While the receiver is in reset, the FIFO takes no writes. The core side sees
  the write side down two clocks later, shows no data and copies the synchronized
  write pointer into its read pointer, so the cleared write pointer cannot be
  read as a fill level. The read port then drops entries until a line with F
  set.
- While the core is in reset, the write side sees the read side down two
  clocks later and stops writing. The words written in those two clocks are
  dropped, because the read side copies the write pointer after the release.
  After the core reset ends, the read side copies the
  write pointer for two clocks. Writes resume when the synchronized read
  pointer equals the write pointer, and the read port drops entries until a
  line with F set.
- The receiver keeps aligning while the core is in reset, and the core port
  runs while the receiver is in reset.

Events from the ``rx_sclk`` domain reach the core as two-bit gray counts
through two-flop synchronizers, so events in neighbouring ``rx_sclk`` clocks
are counted once or twice and never cancel. A receiver reset can step a
count, so these events are masked
while the read side follows the write pointer. Sync errors are counted only
after the first aligned line since the receiver reset, because lanes that
lock on different codes disagree until the next SAV.

Clock crossings
---------------

Every crossing starts and ends at a register. The gray pointers, the event
counts and the FIFO RAM output are the only multi-bit crossings. The routed
delay of every bit of a gray pointer or count must stay below the shorter of the two periods, 8.98 ns in A
and 13.47 ns in B, so that two pointer steps cannot arrive out of order. The
FIFO RAM is written at least one core clock before the pointer allows it to
be read.

.. list-table::
   :header-rows: 1

   * - Signal
     - Source register
     - Destination register
     - Clocks
   * - write pointer, 5 bits gray
     - ``u_fifo.wr_gray``
     - ``u_fifo.u_wr_gray_sync.meta``
     - ``rx_sclk`` to ``core``
   * - read pointer, 5 bits gray
     - ``u_fifo.rd_gray``
     - ``u_fifo.u_rd_gray_sync.meta``
     - ``core`` to ``rx_sclk``
   * - FIFO RAM word
     - ``u_fifo.mem``
     - ``u_fifo.rd_data``
     - ``rx_sclk`` to ``core``
   * - receiver reset to the read side
     - ``u_rx_rst.rst_out``
     - ``u_fifo.u_wr_down`` (asynchronous set)
     - ``rx_sclk`` to ``core``
   * - core reset to the write side
     - ``core_rst`` of the supervisor
     - ``u_fifo.u_rd_down`` (asynchronous set)
     - ``core`` to ``rx_sclk``
   * - receiver reset request
     - ``rx_rst_in`` of the supervisor
     - ``u_rx_rst`` (asynchronous set)
     - ``osc`` to ``rx_sclk``
   * - sync error count, 2 bits gray
     - ``u_sync_err.src_count``
     - ``u_sync_err.u_sync.meta``
     - ``rx_sclk`` to ``core``
   * - overflow count, 2 bits gray
     - ``u_overflow.src_count``
     - ``u_overflow.u_sync.meta``
     - ``rx_sclk`` to ``core``
   * - aligned
     - ``aligned_rx``
     - ``u_aligned.meta``
     - ``rx_sclk`` to ``osc``
   * - clock monitor toggle
     - ``toggle``
     - synchronizer in the clock monitor
     - ``rx_sclk`` to ``osc``
   * - DELAYF control
     - ``u_delay.loadn``, ``move``, ``direction``
     - DELAYF LOADN, MOVE, DIRECTION
     - ``osc`` to the cell, no clock

The ECLK to SCLK transfer is inside the IDDRX2F, so ``rx_eclk`` clocks no
fabric register.
