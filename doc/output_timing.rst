Output timing
=============

Each video port has its own timing generator on the port clock (``pix`` at
148.5 MHz in A, ``core`` in B). The generator is locked to the input frame
start of its camera, so the output is a fixed number of lines and pixels
behind the sensor. Between frame starts it runs freely with the nominal
timing. Rows from the core reach it through a FIFO that absorbs the core
pipeline, the clock crossing and the drift of the sensor against the
oscillator.

Line and frame layout
---------------------

The generator counts each line from the leading edge of HS. A line is HS,
back porch, active pixels and front porch, and a frame is the active lines,
front porch, VS and back porch. Both syncs are positive. VS rises and falls
with the leading edge of HS, as CEA-861 places it for progressive formats.
The positions come from the geometry registers, which are sampled when the
port reset ends.

.. list-table::
   :header-rows: 1

   * - Count
     - Meaning
   * - ``h`` = 0 … ``HSW`` − 1
     - HS high
   * - ``h`` = ``H_TOTAL`` − ``H_ACTIVE`` − ``HFP`` … ``H_TOTAL`` − ``HFP`` − 1
     - DE high on an active line
   * - ``v`` = 0 … ``V_ACTIVE`` − 1
     - active lines, output line ``v`` shows input row ``v``
   * - ``v`` = ``V_ACTIVE`` + ``VFP`` … ``V_ACTIVE`` + ``VFP`` + ``VSW`` − 1
     - VS high

Data, HS, VS and DE leave from I/O-cell registers (``syn_useioff``), and all
of them are low while the port is in reset. The pixel clock is forwarded by
an ODDRX1F with D0 = 0 and D1 = 1, so its rising edge falls in the middle of
the data eye, half a port clock after the data change.

Frame lock
----------

The core pulses ``frame_start`` when the step of input row 0 begins. The port
places DE of output line 0 at

    ``frame_start`` + 19 · ``H_TOTAL`` + D pixel times,

and output line ``r`` follows one nominal line later per row. The frame start
reaches the port clock through a toggle synchronizer, which is a fixed delay
in B and in A as long as ``core`` and ``pix`` come from one PLL with aligned
edges. The core emits
row ``r`` at step ``r`` + 19, so every row reaches the FIFO a fixed time
before its line, apart from drift and jitter.

D is the sum of the core latency, the port latency and the lead that the FIFO
holds:

.. list-table::
   :header-rows: 1

   * - Term
     - A
     - B
   * - Core latency ``CORE_LATENCY`` (core clocks from ``frame_start`` to the
       first beat of row 0 at the port, less 19 line times), in pixel times
     - 2 · ``CORE_LATENCY``
     - ``CORE_LATENCY``
   * - Port latency (FIFO write register, pointer synchronizer, landing
       register, head buffer)
     - 9
     - 8
   * - Drift over one frame at 50 ppm
     - 124
     - 62
   * - Guard for jitter and synchronizer uncertainty
     - 16
     - 16
   * - Stall allowance inside one frame
     - 128
     - 128
   * - D
     - 2 · ``CORE_LATENCY`` + 277
     - ``CORE_LATENCY`` + 214

``CORE_LATENCY`` is 97 core clocks in A and 127 in B (specification,
Latency), so D is 471 pixel times in A and 341 in B. The top-level testbench
measures it on every frame of every case run on the RTL and fails on any
other figure (see the test plan, Output checks), and ``tb_core_latency``
also holds the figure that the ports are built with to it. Every register
added between the receive FIFO and the port changes it.

The drift term follows from the frame length. A frame is 2,475,000 pixel times
in A and 1,237,500 in B, and 50 ppm of that is 124 and 62. Because the
generator is steered at every frame start, the drift never accumulates over
more than one frame.

The latency of the specification (Latency) is 19 lines + D + the receive
offset, and it must stay under 20 lines. That leaves 1,923 pixel times in A
for 2 · ``CORE_LATENCY`` and the receive offset, and 1,436 in B for
``CORE_LATENCY`` and the receive offset. ``CORE_LATENCY`` must be the exact
figure of the core, because a lead that is too short gives black lines
without ``FLAG``.

The FIFO has 512 words of one beat each, so it holds 1,024 pixels in A and
512 in B. Its fill is the lead, which is 268 pixels in A and 206 in B at line
0. A fast sensor adds up to one frame of drift by the last line, so the fill
peaks at about 392 pixels (196 words) in A and 268 words in B.

Steering
--------

When a frame start arrives, the generator turns the distance to its target
into lines and clocks in its own count and compares it with the end of the
current frame. A target within the window of the frame end is met by
changing the length of the last vertical blanking line (``V_TOTAL`` − 1)
only, and every other line keeps its nominal length. A target that lands
fewer than a window's clocks after a line start makes the previous line
longer instead, so no line is cut to a few clocks.

A frame start moves against the generator by the drift of one frame and by
the stalls of the frame before it. A stall that the sensor does not make up
delays the next frame start by up to the stall allowance, and one that the
sensor makes up a frame later brings the start after that early by as much.
The window is therefore the stall allowance plus the drift plus the guard,
which is the lead that the FIFO holds (``STEER_MAX`` = ``LEAD``):

.. list-table::
   :header-rows: 1

   * - Term, port clocks
     - A
     - B
   * - Stall allowance
     - 128
     - 128
   * - Drift over one frame at 50 ppm
     - 124
     - 62
   * - Guard for jitter and synchronizer uncertainty
     - 16
     - 16
   * - Window
     - 268
     - 206
   * - A quarter of ``H_TOTAL``, the cap of the window
     - 550
     - 412

The cap only applies to short test geometries, with lines under 1,072 pixel
times in A or 824 in B. At the full geometries the steered line lasts from
``H_TOTAL`` less the window to ``H_TOTAL`` plus the window:

.. list-table::
   :header-rows: 1

   * - Steered line, port clocks
     - A
     - B
   * - Any target in the window
     - 1,932 … 2,468
     - 1,444 … 1,856
   * - Drift at 50 ppm only
     - 2,076 … 2,324
     - 1,588 … 1,712
   * - With the former window of 192 and 96 clocks
     - 2,008 … 2,392
     - 1,554 … 1,746

The steered line is the last line of the vertical back porch (``VBP`` = 36
lines in A and 20 in B), so VS has fallen ``VBP`` − 1 lines before it starts.
HS rises at its start and lasts ``HSW`` clocks (44 in A, 40 in B) as on every
line. Only the HS period of that one line changes, by up to 12.2 % in A and
12.5 % in B, and the frame period by the same number of clocks (at most
0.011 % in A and 0.017 % in B). We have not checked such a line against an
HDMI transmitter or a sink.

A frame start outside the window makes the port relock (see `Loss of the
sensor clock`_). A target earlier than the window is refused, so that frame
is not shown and the port sends blanking lines with ``FLAG`` set until the
next frame start. A later one is met after an extra blanking line more than a
window long, with ``FLAG`` set and ``locked`` low in that line, so the frame
has one back porch line too many.

While the generator is locked it shows the rows of its frame. Each FIFO word
carries its row index and a start-of-row mark. At the clock before DE the
reader checks that the head word starts the row of this line. If it does not,
the line is black and ``underrun`` is pulsed, and rows whose line has passed
are dropped without being shown.

Loss of the sensor clock
------------------------

``black`` comes from the core while the receiver of the camera is held and
while a dropped frame is sent. While it is high, the port sends black with
``FLAG`` set and keeps its timing. A frame start that was accepted before the
loss is dropped, since no rows will follow it.

The receiver is held from the moment its clock monitor misses the toggles
until it has seen 4,096 ``osc`` clocks (55.2 µs) of toggles again. The core
drops the frame that the loss cut short, but that drop does not keep
``black`` high past the receiver release. ``black`` therefore falls at the
port about 55.3 µs after the clock returns, which is well before the first
frame start that the receiver can deliver.

When ``black`` falls, the port relocks as follows:

- The black frame in progress is finished, and no other frame is started.
- A black frame that is still in its first 32 lines (``CUT_LINES``) is cut
  after the current line instead. It goes on with its front porch, VS and
  back porch, so it has fewer active lines.
- Vertical blanking lines of nominal length follow, with HS running and VS
  low.
- The first frame start that arrives gives the target, 19 lines plus D later,
  and line 0 begins there. The blanking line in progress ends at that point.
- If no frame start arrives within two frame times, free-running black frames
  resume and the port locks at a later frame start.

Every line keeps its nominal length except the one that ends at the target,
and VS and a back porch of at least ``VBP`` lines come before every line 0.
The relock frame has a longer back porch than a locked frame. The cut frame
and the blanking lines carry ``FLAG``.

The ``black`` of a dropped frame ends at the next frame start, which gives the
target, so that frame is shown at the nominal latency, also after several
dropped frames in a row. The port may relock at the drop, so the dropped
frame's slot can be blanking lines with ``FLAG`` set and the next back porch
up to one frame longer.

Recovery time
~~~~~~~~~~~~~

We count from the first sensor clock edge ``t`` to the first DE of video. F is
the frame time (16.67 ms in both variants) and a line is 14.81 µs in A and
22.22 µs in B.

.. list-table::
   :header-rows: 1

   * - Step
     - A
     - B
   * - Clock qualification and synchronizers, until ``black`` falls (``a``)
     - 55.3 µs, 3.7 lines
     - 55.3 µs, 2.5 lines
   * - Wait for the first input frame start that the receiver delivers
     - up to one frame
     - up to one frame
   * - Frame start to line 0
     - 19 lines + D
     - 19 lines + D
   * - Line 0 when the first frame start is used
     - before ``t`` + F + 23 lines
     - before ``t`` + F + 22 lines

The first frame start is refused only if the black frame in progress at
``t`` + ``a`` ends after its target. A frame that was cut ends by
``t`` + ``a`` + 1 + ``V_TOTAL`` − ``V_ACTIVE`` lines, and the next frame start
then gives line 0 before ``t`` + F + 50 lines in A and ``t`` + F + 34 lines
in B. A frame that was not cut was at least ``CUT_LINES`` lines old at
``t`` + ``a``. A refused target then lies before ``t`` + F + ``a`` −
``CUT_LINES`` lines, and the next one before ``t`` + 2F − (``CUT_LINES`` −
``a``). Line 0 therefore comes within the larger of the two bounds, which
differ by ``V_ACTIVE`` − ``CUT_LINES`` − 1 lines. The bound of the frame that
was not cut is the larger at the product geometries, 2F less 28 lines in A
(1.975 F) and 2F less 29 lines in B (1.961 F), and that of the cut frame only
at ``V_ACTIVE`` = 32. Note that without the cut a frame that starts just
before ``black`` falls can hold line 0 back to 2F + ``a``.

The same procedure serves a frame start that arrives outside the window while
the port is locked.

Start after a port reset
------------------------

The port is reset with the core (in A together with ``pix``). The generator
takes the geometry and begins in port clock 7 to 9 with the last front porch
line, so a sink sees one whole HS period before the first VS. VS and a back
porch of ``VBP`` lines follow, and then blanking lines as in a relock. We call
the span up to the end of that back porch the opening. It lasts 1 + ``VSW`` +
``VBP`` lines, which is 42 lines in A and 26 in B.

Line 0 comes 19 lines plus D after its frame start, so a frame start that
arrives less than about 23 lines (A) or 7 lines (B) after the release cannot
give a whole frame. The first frame start is used as follows:

- A target at or after the end of the opening, or in its last line within the
  window, is met as in a relock. Line 0 begins at the target and shows video.
- A target inside the opening still locks the generator. Line 0 begins at the
  target after a back porch shorter than ``VBP``, and the frame is sent black
  with ``FLAG`` set and ``locked`` high. Its rows are read from the FIFO and
  dropped. The next frame start then lands in the window at the end of that
  frame, so the next frame has a nominal VS and back porch and shows video.
- While ``black`` is high (at power-up until the receiver is released), or if
  no frame start arrives within two frame times after the opening, the port
  follows the rules of `Loss of the sensor clock`_.

VS comes before every line 0, and the black frame is the only one with a back
porch shorter than ``VBP``. Video therefore starts at the first or the second
frame start after the release. With frame starts one frame time apart, its
first DE comes less than F + 42 lines after the release in A and F + 26 lines
in B.

In ``tb_reset_core_vs`` the core reset ends 1 µs before the SAV of a frame.
The short geometry has ``VSW`` = 2 and ``VBP`` = 20, so the opening is 23
lines, and its latency from the sensor to line 0 is 21.7 lines in A and 20.9
in B. Line 0 of that frame fell inside the opening, so the frame was sent black
after a back porch of 19 lines in A and 18 in B, and the next frame was video.
Port 1 of B, whose sensor runs 3.3 lines behind sensor 0, showed its first
frame after one blanking line past the opening.

Port
----

.. list-table::
   :header-rows: 1

   * - Signal
     - Direction
     - Domain
     - Meaning
   * - ``geometry``
     - in
     - static
     - geometry registers, sampled when the reset ends
   * - ``frame_start``
     - in
     - core
     - one clock at the step of input row 0
   * - ``black``
     - in
     - core
     - sensor lost or frame dropped, from a register
   * - ``in_valid``, ``in_sol``, ``in_row``, ``in_first``
     - in
     - core
     - core stream framing, only beats with ``in_row`` are written
   * - ``in_rgb[PPC-1:0][23:0]``
     - in
     - core
     - R in bits 23:16, lane 0 in the low bits
   * - ``overflow``
     - out
     - core
     - a row beat found the FIFO full
   * - ``v_clk``, ``v_data[23:0]``, ``v_hs``, ``v_vs``, ``v_de``
     - out
     - port
     - video pins
   * - ``flag``
     - out
     - port
     - the current frame is black (not locked, ``black`` seen, or the black
       frame after a port reset)
   * - ``locked``
     - out
     - port
     - the current frame was started at an accepted frame start
   * - ``underrun``
     - out
     - port
     - an active line of a frame with video had no row

Results
-------

The port was simulated in Verilator against a model of the core side that
emits row ``r`` at step ``r`` + 19 with the sensor line period scaled by the
offset, plus jitter of two core clocks. The checks cover D at every locked
frame, the content of every line, the HS period, the FIFO errors and the
relock time.

.. list-table::
   :header-rows: 1

   * - Case
     - A
     - B
   * - D measured against 2 · ``CORE_LATENCY`` + 149 or ``CORE_LATENCY`` + 86
       (before the stall allowance)
     - equal
     - equal
   * - Steered line at +50 and −50 ppm, full geometry
     - +124, −124 clocks
     - +62, −62 clocks
   * - Lead at line 0, no drift (before the stall allowance)
     - 140
     - 78
   * - Rows 150 pixel times later than the lead allows
     - black lines and underruns, flagged by the check
     - not run
   * - Clock loss at three frame positions, three gap lengths, eight input
       phases, ±1000 ppm, short geometry
     - 144 cases, video within 0.6 … 1.9 frames
     - 144 cases, same range

The short geometry is 128 of 256 pixels by 40 of 66 lines, with an offset of
1,000 to 3,000 ppm so that one frame drifts as far as a full frame at 50 ppm.
These port runs predate the cut of a young black frame.

In the top-level testbench the full-size clock loss (clock back 3 lines after
a frame start) first gave video after 2.01 frames in A and 2.02 in B. The
drop of the frame that the loss had cut short kept ``black`` high until the
next frame start, so the port saw the return only then and could not end its
black frame before the target. With ``black`` falling at the receiver release
the same case gives the figures below, and ``black`` was measured to fall
55.31 µs (A) and 55.32 µs (B) after the first clock edge.

.. list-table::
   :header-rows: 1

   * - Case
     - A
     - B
   * - Full-size clock loss, first DE after the return
     - 1.01 F
     - 1.02 F
   * - Short geometry, clock stopped at line 12 and back at line 3 after 14
       delays of 92 … 118 µs, without the cut
     - 4 at 1.32 F, 10 at 2.32 F
     - not run
   * - Same delays with the cut
     - 14 at 1.32 F
     - not run

The relock frame now follows the frame that maps to the lost sensor frame,
and the capture check accepts a long back porch only after a frame that maps
to no sensor frame. It therefore reports the relock frame of the full-size
case and of the short clock loss in B as errors. The figures above were taken
with that check limited to frames that showed video, and every frame after
the relock matched the model exactly.

The short runs were chosen so that ``black`` falls in the first lines of a
free-running black frame. Their frames are 72 µs long, so the 55.2 µs
qualification takes most of a frame there, and their limit is relaxed by
60 µs (see the test plan). Not yet run: timing in context with the I/O
registers and ODDRX1F placed.

Stalls that move the frame start
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top-level cases ``tb_stall_frame_slow`` and ``tb_stall_frame_fast`` stall
both sensors by 32 words (128 pixel times) after row 0 of frame 1. At −50 ppm
the stall is never made up, so frame 2 starts late by the stall plus a frame
of drift. At +50 ppm the sensor takes the stall back in the last blanking
line of frame 2, so frame 2 starts late by the stall less the drift and frame
3 early by the stall plus the drift. The short form has lines of 1,104 pixel
times in A and 828 in B, which keep the window below its cap, and the full
form uses the product geometry. The runs used the RTL of 30a003b, with the
window of 268 and 206 clocks or, in a copy, the former 192 and 96.

.. list-table::
   :header-rows: 1

   * - Change of the steered line, port clocks
     - A
     - B
   * - Slow, full size, frame 2
     - +252
     - +190 on both ports
   * - Fast, full size, frames 2 and 3
     - +4, −252
     - +66, −190 on both ports
   * - Slow, short, frame 2
     - +132
     - +130, +131
   * - Fast, short, frames 2 and 3
     - +126, −132
     - +125 and +126, −130

With the new window every frame matched the model, no line was black,
``FIFO_ERR`` stayed 0, and at full size the latency (19.236 lines in A,
19.226 in B) varied by at most 5.4 ns. With the former window the cases
failed as follows:

.. list-table::
   :header-rows: 1

   * - Former window
     - A
     - B
   * - Slow, full size
     - an extra blanking line of 252 clocks before frame 2
     - the same with 190 clocks on both ports
   * - Fast, full size
     - frame 3 refused and not shown, 1,167 lines from VS to the next DE
     - the same on both ports, 776 lines
   * - Short form
     - both pass, since 132 clocks fit in 192
     - an extra line of 130 or 126 clocks before frame 2, and in the fast
       case frame 3 not shown
