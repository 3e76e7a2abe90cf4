Top-level test plan
===================

The top-level testbench runs ``ltm_top`` in Verilator 5 (``--binary
--timing``, 1 ps resolution) with our ECP5 cell models from ``tb/cells`` and
time-accurate models of the board around it. One testbench serves both
variants, and ``VARIANT`` is set when it is built. A case is a JSON file
``tests/cases/tb_*.json``. ``tb/top/gen_vectors.py`` turns it into raw sensor
frames, the expected output of the bit-exact model (``ltm.pipeline.run`` with
the core's smoothing shift ``KEY_SHIFT``, K = 3), a frame table and a command
script, and ``tb/top/run_case.py`` builds, runs and judges it.

Testbench
---------

.. list-table::
   :header-rows: 1
   :widths: 18 20 62

   * - Model
     - File
     - Behaviour
   * - Board oscillator
     - ``tb_top.sv``
     - 74.25 MHz with a ppm offset, each edge placed from accumulated real
       time so that no rounding builds up.
   * - Sensor, one per port
     - ``sensor_lvds.sv``
     - Bit-level LVDS. A DDR clock at half the bit rate (edge in the middle of
       the bit by default), four lanes, 12-bit words MSB first, SAV and EAV
       with F, L and E flags, blanking words 0x010, pixel 4i + j on lane j.
       A line is ``H_TOTAL / 4`` words, so B alternates 412 and 413 words.
       Per-lane skew in bit times, relative to the earliest lane, sent as
       whole bits of delay on the lane plus a fraction of a bit. The whole
       bits can change at a clock restart (``sensor_skew``). A ppm
       offset, jitter common to clock and data, jitter per data edge and
       sinusoidal phase wander. The clock can
       be stopped at a chosen level and restarted at any stream position.
       Codes can be damaged, the L flag can come early, and a line can start
       late (an input gap taken back from the last blanking line, or a stall
       that lengthens its frame and may be taken back from the last blanking
       line of a later frame). With the option ``xclr`` the sensor follows
       its ``XCLR`` pin and the streaming bit of its I2C slave (below).
   * - SPI host
     - ``spi_host.sv``
     - Mode 0 at 10 MHz. The first rising SCK edge is placed at a random or
       chosen phase after an ``osc`` edge, or the last one at a chosen time.
       MISO is sampled at the rising SCK edge as seen through 7 ns of pad and
       board delay, and a setup of 10 ns is checked (both assumed figures).
   * - I2C sensor, one per bus
     - ``i2c_sensor.sv``
     - Register slave at address 0x1A (0x34 to write, 0x35 to read) with a
       16-bit register address, sent high byte first, and 8-bit data. Every
       data byte moves the address on by one. A read uses the address of the
       last write, after a repeated start or a stop and a start. It checks
       the fast-mode SCL low and high times, data setup and start hold, and
       counts the bytes written and the registers read.
       ``register_value`` gives a register to the testbench, and
       ``streaming`` is bit 0 of mode select.
   * - Output capture, one per port
     - ``video_capture.sv``
     - Samples the port on the rising edge of the forwarded clock, rebuilds
       frames from VS, HS and DE, checks the timing and compares every pixel.
       In A the unused port 1 must stay low for the whole run.

The I2C slave holds these registers. Other addresses read 0x00 and take
writes without effect, and every written byte is acknowledged.

.. list-table::
   :header-rows: 1

   * - Address
     - Register
     - Access
     - Reset
   * - 0x0000, 0x0001
     - model ID, 0x0C31 on bus 0 and 0x0C32 on bus 1
     - R
     -
   * - 0x0100
     - mode select, bit 0 streaming, other bits read 0
     - R/W
     - 0x00
   * - 0x0200 … 0x023F
     - format registers
     - R/W
     - 0x00

A sensor with the option ``xclr`` (``"sensor": {"xclr": true}``) starts in
reset. While its ``XCLR`` pin is low it holds its clock and data pairs low,
and its I2C slave acknowledges nothing and holds its reset values. The slave
answers from ``xclr_startup_us`` after ``XCLR`` rises (20 µs by default, an
assumed figure, since a real sensor's comes from its datasheet). The LVDS
port runs while ``XCLR`` is high and the streaming bit is set. It starts at
the beginning of the vertical blanking before the next frame, frame 0 the
first time, so the receiver sees the clock for one vertical blanking before
line 0. Clearing the streaming bit or ``XCLR`` stops the clock low within
one bit, and the frame in progress is cut. Frame numbers and frame starts
are kept as for a running sensor. ``sensor_stop`` and ``sensor_restart``
act only while the sensor streams. The clock monitor needs 55.2 µs of clock
before it reports the clock present, longer than the 31 µs of vertical
blanking of A's short frames, so there the frame after a restart is lost as
well. A probe run showed this, and in B, with 83 µs of blanking, that frame
was received. Without the
option a sensor answers and streams from time zero.

The sequencer in ``tb_top.sv`` reads the command script. Frame numbers in a
script count from the first frame that starts after the core is released at
the end of the setup, separately for each sensor. The setup powers up,
programs the geometry and any non-default settings with a commit while the
core is held by ``CORE_RESET``, and releases the core in line 8 of a frame.
The sensors stream from time zero, so every run also powers up with the
sensor clock present.

Sensor registers are reached with the host sequence of the interface
document (Sensor register access). ``i2c_write_reg``, ``i2c_read_reg`` and
``i2c_write_refused`` take a bus, a device address, a register address and
the data bytes as hex pairs, run every byte through ``I2C_DATA``, ``I2C_CMD``
and ``I2C_STATUS`` by SPI, and fail on an ACK or a byte other than expected.
``expect_lane_offset`` checks the bit offset at which a locked lane's words
end in the receiver's nibbles, which sets the deskew limit (Sensor receiver,
Skew limit). ``expect_load_on_hold`` checks that the next hold of a receiver
finds a load pending and that the pending bit clears within a given number of
``osc`` clocks. These two read nets of the RTL and fail at gate level.

Output checks
-------------

An output frame belongs to the sensor frame whose line 0 started between 19
lines and 19 lines plus ``D_max`` before the first DE of the frame.
``D_max`` is one line or 1000 pixel times, whichever is longer, because
``D`` is mostly a fixed number of pixel times. Latency is taken from the first
bit of that SAV on lane 0 to the first DE.

Each sensor frame has a mode in the frame table:

* exact: every pixel equals the model, ``FLAG`` is low;
* optional: exact if the frame is shown, but it may be missing, because the
  output generator may need the first frame after a start or a return to
  lock;
* black: every pixel is zero and ``FLAG`` is high;
* skipped: neither pixels nor ``FLAG`` are compared.

A sensor frame of fewer than 32 lines is skipped. Rows of it may already have
left the core when the drop is known, so its output frame is not specified.
The frames after it are exact, and the model leaves its smoothed key state as
it was.

The smoothed key carries every closed frame into the frames after it, so the
model must see the same events as the core. A case names them per camera:

* ``lost``: frames cut or missed by a clock loss, a receiver reset or a core
  reset. They close no statistics and clear the key state.
* ``dropped`` (in an alternative): frames that the core drops, for example
  after a lost start code. They close no statistics and leave the state as
  it was.
* ``cleared``: frames whose start follows a receiver or core reset that cut
  no frame. They run on ``DEFAULT_LOG`` and seed the state.
* ``taken``: frames that the model runs on the words that the core took
  instead of those the sensor sent, for damage that leaves a frame standing.

A case with ``taken`` frames runs twice with the same stimulus. In the first
run the testbench records the rows that the row sequencer issues to the
pipeline (``+taken<n>`` names the file, ``taken_cam<n>.txt``), damaged words
and zero fills included. The model then forms the expected frames with those
rows in place of the listed frames, and the second run is the one judged. A
listed frame must close its statistics in both runs, with the same words.
The first run is kept in ``recording`` in the case folder. The recording
reads core nets, so it is not available at gate level.

``expect_A`` or ``expect_B`` replaces ``expect`` for one variant. Entries of
``plusargs`` are passed to the simulation of both variants and those of
``plusargs_A`` or ``plusargs_B`` to one, for example ``iddr_seed``. A scene of
kind ``sequence`` takes its frames from a sequence of
``tests/cases/sequences.json``, starting at its frame ``first``, so the log
mean changes from frame to frame.

An output frame that no sensor frame maps to must be black with ``FLAG``
high. A case may give several expected sequences (alternatives), for example
a commit that may land on either side of a frame start. The run passes if one
sequence matches every compared frame.

The timing of every armed frame is checked against the geometry registers:
``H_ACTIVE`` pixels per DE run, ``V_ACTIVE`` runs per frame, an HS period of
``H_TOTAL`` clocks in every active line, ``HSW`` and ``HFP``, ``VSW`` lines
of VS, ``VFP`` lines before VS and ``VSW + VBP + 1`` HS edges from VS to the
first DE. At most one blanking line per frame may have another length.
While locked, its difference from the lateness of the input frame start (the
SAV time of line 0 less the previous one's, less one nominal frame) may be at
most the drift of one frame at the sensor's offset plus 1 ppm, and 4 port
clocks more (131 clocks in A at 50 ppm). The
line time of an active line must be within 20 ppm plus the oscillator
offset. No output may change within 1 ns of the sampling edge.

Problems in a frame that maps to no sensor frame are forgiven when the next
frame is the one the generator relocks on, and so is a long vertical blanking
before that frame. A black frame whose first DE comes exactly 2 ·
``V_TOTAL`` lines later than nominal after its VS is accepted as well,
because the generator resumes free-running black frames when no frame start
has come for two frame times (Output timing, Loss of the sensor clock). Every
other problem fails the run.

At the end of the run the latency must vary by at most 4 port clocks plus
200 ps over the compared frames, and where a case sets a limit it must stay
under 20 lines. Video must be back within two frames after a sensor clock
returns or a receiver is released, counted to the first DE of the first video
frame. Short frames add 60 µs to this limit
because the clock monitor's qualification time does not shrink with the
frame. Every exact frame must have been seen.

Running
-------

``make tb-short`` runs every short-frame case on both variants and
``make tb-full`` every case with a full-size form except those marked
``"all_full": false``. The only such case is ``tb_full_tunnel``, which takes
about two hours and has its own target (``make tb-tunnel``). ``--list``
prints the runs of a selection without running them. Single cases are run
with::

    build/venv/bin/python tb/top/run_case.py tests/cases/tb_basic.json --variant A
    build/venv/bin/python tb/top/run_case.py tests/cases/tb_full.json --full

The runner builds each variant once into ``build/verif/obj_A`` and
``build/verif/obj_B`` and rebuilds only when a source changes. Each run leaves
its inputs, the captured pixels and ``sim.log`` in
``build/verif/cases/<case>/<variant>``. Registers start from random values
(``--init zero`` starts them from zero), and a failing design assertion is
counted instead of stopping the run.

The runner exits non-zero on any mismatch or testbench error, a design
assertion, a missing tool or file, a simulator exit code other than zero, a
time-out (simulated or wall-clock), a missing summary or a port that compared
no frame. ``--spoil-expected`` flips one expected pixel, so the run must
fail. ``--build-dir`` moves the builds and case folders elsewhere.

Line coverage
~~~~~~~~~~~~~

``--coverage`` builds both variants again with ``--coverage-line`` (into
``obj_A_cov`` and ``obj_B_cov``), runs the cases, merges every run's
``coverage.dat`` with ``verilator_coverage`` and reports the line coverage of
each file under ``rtl/``. Lines of ``tb/`` and of the cell models are left
out. A source line counts as covered when any instance in any run of either
variant reaches it. A run without ``coverage.dat``, a failed merge or an
unparsed line of the merged file fails the runner, and ``--coverage-min``
fails it under a given percentage. The merged data, a per-file table
(``line_coverage.txt``) and annotated sources go to ``coverage/`` in the
build folder. The release figure comes from::

    build/venv/bin/python tb/top/run_case.py --all-short --jobs 4 --coverage --coverage-min 90

Cases
-----

Short frames are 128 to 256 pixels wide and 32 to 72 lines high. B uses a
horizontal blanking of 66 pixels in most cases, so its lines alternate
between whole and half words as at full size.

The status columns give the result of the last run of every short case
(``--all-short --jobs 4``), on the RTL of commit 8a95d19 with an uncommitted
change to ``rtl/shell/video_timing.sv``. The short cases were run again on
commit bdcd11b (43 passed, the two known misses of ``tb_gaps``) and on the
working tree that became the stall allowance commit, where all 45 passed, and
in a clean-clone CI run of a144fbe (45 passed). The two full-size cases passed
on 9259ba2 in both variants and on a144fbe in B. With the smoothed key in the
RTL and in the expected frames, all 70 short runs passed (``--all-short --jobs
8``), the six ``tb_key`` cases included. The full-size cases were not run
again.

.. list-table::
   :header-rows: 1
   :widths: 20 44 18 9 9

   * - Case
     - What it shows
     - Covers
     - A
     - B
   * - ``tb_basic``
     - Every pixel of noise frames, borders and the end-of-frame flush
       included, no FIFO or sync errors.
     - R1, R2, R4
     - passes
     - passes
   * - ``tb_scenes``
     - HDR scenes with every host setting moved from its default.
     - R1, R5
     - passes
     - passes
   * - ``tb_height_odd``
     - 196 x 45 frames.
     - R2
     - passes
     - passes
   * - ``tb_height_tall``
     - 160 x 72 frames of HDR scenes.
     - R2
     - passes
     - passes
   * - ``tb_short_frames``
     - Early L flags at 40 and 33 lines, black below ``H'``. Frames of 20
       and 31 lines dropped and not compared, the frames after them exact.
       ``SYNC_ERRn`` counts exactly 2 per camera.
     - R2
     - passes
     - passes
   * - ``tb_eof_lost``
     - L flag lost on the last line, end code broken, flag word invalid.
     - R2, R15
     - passes
     - passes
   * - ``tb_sync_errors``
     - A start code lost inside a frame, an invalid flag word on one lane, an
       E flag flipped on one lane. Video exact two frames later, sync errors
       counted, no FIFO error. The two frames with a lost start of line are
       dropped and close no statistics.
     - receiver
     - passes
     - passes
   * - ``tb_rx_delay``
     - ``RX0_DELAY`` set under ``CORE_RESET`` (100 taps in A, more than a
       bit, and 115 in B) and moved to 10 during video, every setting
       outside the window zones (receiver document, Sampling window in
       simulation). Every lane of sensor 0 slips and relocks, sync errors
       counted, no FIFO error. In A frame 2 is dropped. In B it stands and is
       a ``taken`` frame. ``RX1_DELAY`` moves from 20 to 45 in B with no
       slip and no sync error.
     - receiver
     - passes
     - passes
   * - ``tb_rx_window``
     - ``RX0_DELAY`` held inside the window zones (40 taps in A, 85 in B)
       for a frame time counts at least 16 sync errors with receiver 0 not
       aligned, while sensor 1 of B stays aligned without error. Back at 0
       taps receiver 0 aligns again and counts none. No video is compared.
     - receiver
     - passes
     - passes
   * - ``tb_gaps``
     - Lines that start up to 12 words late, a sensor at -50 ppm, the
       receive FIFO run near empty.
     - R11
     - passes
     - passes
   * - ``tb_reset_core``
     - ``CORE_RESET`` alone in mid-line, pins low while held, not-ready
       reads, a commit during the reset loaded as the core leaves it.
     - R3, R5
     - passes
     - passes
   * - ``tb_reset_rx0``
     - ``RX0_RESET`` alone in mid-line, words dropped until the next frame
       start, video back within two frames. ``FIFO_ERR0`` must read 1, the underflow of the step that the hold cuts, and no more.
     - R3, R4
     - passes
     - passes
   * - ``tb_reset_rx0_line``
     - ``RX0_RESET`` alone, released in mid-line. The rest of the frame is
       dropped and the next frame is taken from its first line.
       ``FIFO_ERR0`` must read 1, the underflow of the step that the hold cuts, and no more.
     - R3, R4
     - passes
     - passes
   * - ``tb_reset_rx1``
     - ``RX1_RESET`` alone, camera 0 untouched (no effect in A).
       ``FIFO_ERR1`` must stay 0 in B.
     - R3, R4
     - passes
     - passes
   * - ``tb_reset_n``
     - ``RESET_N`` in mid-line, a write during the reset ignored, a read in
       the first ``osc`` cycle after it, full restart. ``FIFO_ERR0`` and
       ``FIFO_ERR1`` (B) must stay 0.
     - R4
     - passes
     - passes
   * - ``tb_drift_fast``, ``tb_drift_slow``
     - Sensors at +50 and -50 ppm with jitter and phase wander, no FIFO error,
       steering by one blanking line per frame.
     - R11
     - passes
     - passes
   * - ``tb_stall_frame_slow``, ``tb_stall_frame_fast``
     - A stall of 32 words (128 pixel times) after row 0 of frame 1 that the
       sensor does not make up, so frame 2 starts late by the stall plus the
       drift (-50 ppm). At +50 ppm the sensor takes the stall back in the
       last blanking line of frame 2, so frame 3 starts early by the stall
       plus the drift. Every frame exact, no relock, no FIFO error, the port
       locked with ``FLAG`` low after the steered frame. Lines of 1,104 (A)
       and 828 (B) pixel times keep the window below a quarter of
       ``H_TOTAL``. The full-size form (``--full``) reaches 252 clocks in A
       and 190 in B. Run on 30a003b.
     - R17
     - passes, also at full size
     - passes, also at full size
   * - ``tb_commit_edge``, ``tb_commit_early``
     - Commits ending 200 to 60 ns before a core frame start, inside one
       handshake. Each frame uses one whole set.
     - R5
     - passes
     - passes
   * - ``tb_commit_refused``
     - A commit while one is pending is refused, shadow writes stay out of
       the running set.
     - R5, R14
     - passes
     - passes
   * - ``tb_commit_apart``
     - Cameras half a frame apart, pending bits per camera, a commit taken at
       once by a camera without clock (B only). ``FIFO_ERR1`` must stay 0
       through the clock loss of camera 1.
     - R14
     - (B only)
     - passes
   * - ``tb_clock_loss``
     - Clock stopped low in mid-line, black flagged frames, return in
       mid-line. ``FIFO_ERR0`` must read 1, the underflow of the step that the hold cuts, and no more.
     - R4, R13
     - passes
     - passes
   * - ``tb_clock_loss_high``
     - Clock stopped high in vertical blanking, return in the next blanking
       (both cameras in B). ``FIFO_ERR0`` and ``FIFO_ERR1`` (B) must stay 0.
     - R4, R13
     - passes
     - passes
   * - ``tb_clock_loss_overlap``
     - Sensor 0 stopped low in line 12 of frame 2, sensor 1 stopped high in
       line 10 of its frame 3 while sensor 0 is still lost, sensor 1 back
       first and sensor 0 after it. Presence bits, ``IRQ_STATUS`` bits 0
       and 1 and both ``FLAG`` pins follow each loss. Each camera's video is
       back within two frames of its return (0.84 frames for camera 0, 1.02
       for camera 1), and camera 1 is exact while camera 0 is lost. Each
       ``FIFO_ERRn`` reads 1 (the step that the hold cuts), and each
       ``SYNC_ERRn`` reads 1 (see below).
     - R4, R13
     - (B only)
     - passes
   * - ``tb_clock_loss_apart``
     - Sensor 0 lost and back, then sensor 1 lost and back, each in
       mid-line. The running camera stays exact with ``FLAG`` low, each
       camera is back within 1.02 frames, and the counts are as in
       ``tb_clock_loss_overlap``.
     - R4, R13
     - (B only)
     - passes
   * - ``tb_commit_clock_loss``
     - ``WB_R`` committed in frame 1, and the clock of the camera (camera 1
       in B) lost before its next frame start. The hold finds the load
       pending and the pending bit clears 7 ``osc`` clocks after the hold,
       inside the 12 of the interface document. A commit of ``WB_B`` and
       ``DEFAULT_LOG`` during the loss is accepted with no ``IRQ_STATUS``
       bit 6, the held camera's bit clears at once and in B camera 0's stays
       set until its frame start. The first frame after the return is
       compared (not optional) and uses both commits. Camera 0 of B takes
       each set at its own frame start and is exact throughout.
     - R5, R14
     - passes
     - passes
   * - ``tb_latency``
     - Long lines, latency constant and under 20 lines.
     - latency
     - passes
     - passes
   * - ``tb_spi``
     - SCK swept over 32 phases of ``osc`` on reads of fixed and written
       patterns, read-only and unused addresses.
     - R6
     - passes
     - passes
   * - ``tb_i2c``
     - Address cycles acknowledged and refused on each bus, fast-mode timing,
       the ``I2C_DIV`` default, ``XCLR`` pins.
     - I2C
     - passes
     - passes
   * - ``tb_i2c_registers``
     - Sensors with the option ``xclr``, not streaming. Each slave refuses
       its address while its ``XCLR`` pin is low and answers 20 µs after the
       pin rises, with ``XCLR`` pins following the register (``s1_xclr``
       always low in A). Model IDs 0x0C31 and 0x0C32, format registers
       written and read back with auto-increment, a write past 0x023F lost
       and read as 0, the model ID read-only, mode select. Addresses 0x2B
       and 0x36 refused, the stop byte sent, and the bus usable at once.
       Format registers at 0 again after ``XCLR`` was low.
     - I2C, XCLR
     - passes
     - passes
   * - ``tb_lane_skew``
     - Sensor 0 lanes skewed by 20, 44, 0 and 30 bit periods (lane 2
       earliest, lane 1 latest), B's sensor 1 by 44, 0, 30 and 11. Sensor 0
       starts at the nibble phase with one bit of margin (lane 2 words end at
       bit offset 1) and, after a clock stop in blanking one bit into a
       word, relocks at the phase with none (offset 0). Every compared frame
       exact, no sync or FIFO error, every receiver aligned at the end.
     - N8
     - passes
     - passes
   * - ``tb_lane_skew_over``
     - Sensor 0 skewed by 48 bit periods from power-up. For more than a
       frame receiver 0 is not aligned, ``SYNC_ERR0`` and ``FRAME_CNT0``
       read 0, ``IRQ_STATUS`` bit 3 is clear and ``FLAG0`` is high, and
       port 0 sends black frames (a free-running one after two frame times
       without a frame start). A clock stop sets the skew to 44, and the
       video after the return is exact, with no sync or FIFO error. Camera 1
       of B is exact throughout.
     - N8
     - passes
     - passes
   * - ``tb_full``
     - Full-size frames at +50 ppm (B's camera 1 at -50 ppm), line time and
       latency under 20 lines.
     - R1, R2, R11
     - passes
     - passes
   * - ``tb_full_clock_loss``
     - Full-size clock return just after a frame start, video back within
       two frames. ``FIFO_ERR0`` must read 1, the underflow of the step that the hold cuts, and no more.
     - R4, R13
     - passes (video after 1.01 frames)
     - passes (video after 1.02 frames)
   * - ``tb_full_sequence``
     - Full-size frames 4 to 13 of ``headlights``, with B's camera 1 on
       ``tunnel_step`` across its step at frame 8, every pixel compared with
       the model. Frame 4 runs on ``DEFAULT_LOG`` and seeds the state, and
       the largest background changes of the model study (into frames 10
       and 12) lie inside the run. From the captured frames, the runner
       takes the background's mean output code of frames 5 to 13 with the
       study's mask (``key_figures`` of the case). It fails when a change
       between two frames exceeds the specification's bound, when a code
       differs from the model's, or when a frame is missing or the capture
       cannot be read. Camera 1's mean output code of the whole picture
       must equal the model's in every frame. Simulation took 22 minutes in
       A and 28 in B, run side by side on the RTL of 79cc865.
     - smoothed key, R1
     - passes, largest change 1.64 codes into frame 10
     - passes, 1.65 codes into frame 10
   * - ``tb_full_tunnel``
     - Full-size frames 0 to 47 of ``tunnel_step`` on every camera, across
       the step at frame 8, every pixel compared with the model. From the
       captured frames the runner counts the frames after frame 8 until the
       whole picture's mean output code stays within 1 code of the model
       study's final value (frame 159 at K = 0). It fails over the
       specification's 36 frames, when the code is still outside in frame
       47, when the run ends fewer than 3 frames after the bound, when a
       code differs from the model's or when the study and the case's model
       differ. Simulation took 96 minutes in A and 125 in B, run side by
       side on 09a5f8f (``make tb-tunnel``).
     - smoothed key, R1
     - passes, 33 frames
     - passes, 33 frames on each camera
   * - ``tb_key_clock_loss``
     - Sensor 0 clock stopped for 6 µs in line 12 of a frame of
       ``tunnel_step``. The receiver is released before the flush of the cut
       frame closes, and that frame closes no statistics. The next frame runs
       on ``DEFAULT_LOG`` and seeds the state, and the step to daylight at
       frame 4 is smoothed. Lines of 256 pixels and 40 blanking lines.
       ``FIFO_ERR0`` must read 1, the underflow of the step that the hold cuts, and no more.
     - L4
     - passes
     - passes
   * - ``tb_key_reset_rx``
     - ``RX0_RESET`` from line 12 to line 20 of a frame of ``headlights``,
       released before the flush of the cut frame closes. Camera 1 keeps its
       own state on ``tunnel_step`` (B). ``FIFO_ERR0`` must read 1, the underflow of the step that the hold cuts, and no more.
     - L4
     - passes
     - passes
   * - ``tb_key_reset_rx_blank``
     - ``RX0_RESET`` held for the first blanking line after a whole frame and
       released before that frame closes its statistics. The next frame
       still runs on ``DEFAULT_LOG`` (``cleared``). The port cuts the output
       of the whole frame, which is not compared. ``FIFO_ERR0`` must stay 0.
     - L4
     - passes
     - passes
   * - ``tb_key_reset_core``
     - ``CORE_RESET`` in line 12 of frame 3 of ``tunnel_step`` (both cameras
       in B), with ``KEY_RECIP`` and ``DEFAULT_LOG`` committed while held. The
       next frame runs on the new ``DEFAULT_LOG`` and seeds the state.
     - smoothed key
     - passes
     - passes
   * - ``tb_key_short_frame``
     - A frame of 20 lines (24 on camera 1) between whole frames of a
       changing scene leaves the state as it was. ``SYNC_ERRn`` counts 1.
     - smoothed key
     - passes
     - passes
   * - ``tb_key_commit``
     - ``KEY_RECIP``, ``DEFAULT_LOG`` and ``WB_R`` committed within one
       handshake of a frame start. The new ``KEY_RECIP`` applies to the
       state, which the commit leaves as it was, and ``DEFAULT_LOG`` is not
       used.
     - smoothed key, R5
     - passes
     - passes

The link bring-up cases (``tb_lane_skew``, ``tb_lane_skew_over``,
``tb_i2c_registers``, ``tb_commit_clock_loss``, ``tb_clock_loss_overlap``
and ``tb_clock_loss_apart``) passed with every other short case on 1759ffd
(``--all-short --jobs 3``, 82 runs, all passed), with the IDDRX2F sampling
window and the sensor's ``xclr`` option in the models.

- A clock stop in mid-frame of a short frame counts one sync error. The row
  sequencer closes a frame in which no line starts within 1.5 line times,
  which is 1.9 µs in A and 3.9 µs in B at 192 and 194 pixels per line, and
  the clock monitor holds the receiver only 3.45 µs after the last toggle.
  At full size 1.5 lines are 22 µs and 33 µs, so the count does not occur
  there. The loss cases check the count of 1, and ``tb_lane_skew`` stops its
  clock in vertical blanking, where it counts none.
- The deskew limit rests on ``expect_lane_offset`` and on a run outside the
  repository. Skews of 45, 46 and 47 bit periods were run in A after clock
  stops at four bit positions, one for each nibble phase, and they passed at
  3, 2 and 1 of the four phases, as Sensor receiver gives. Those scratch
  cases are not kept.
- ``tb_i2c_registers`` reaches the repeated start and the read byte of
  ``i2c_master``, and ``tb_lane_skew_over`` the give-up of a wait for a frame
  in ``video_timing``. Both were listed below as not reached. Coverage was
  not measured again.

Findings R7, R8, R10 and R12 are shown by synthesis and routing reports, not
by this testbench. R9 is covered here only through the bit-exact comparison,
and in full by the line store unit testbench.

Known misses
------------

Known misses are listed in ``tests/cases/known_misses.txt``. The runner still
runs them and prints their problems, counts them apart, and fails if a listed
case passes, so the list cannot outlive its miss.

* No case is listed at present. ``tb_gaps`` was listed in both variants
  until its three causes were found. The sensor model recorded a frame start
  at word 0 of line 0 instead of the SAV, so a gap before line 0 read as a
  latency spread. The steering check expected drift only, while a stall
  before line 0 rightly moves the whole output frame. The sensor model also
  applied gaps before its base frame was set, and a line that grew under a
  running lane left that lane sending blanking for good. Once these were
  fixed, B still sent frame 1 black, because its 24 words of stall after row
  0 exceeded the lead of 78 pixel times, which held drift only. The lead now
  holds a stall allowance of 128 pixel times (see the specification, Sensor
  stalls).
* Until the core held back the rows of a cut frame, ``tb_key_reset_rx_blank``
  ended with 6,397 (A) and 13,309 (B) FIFO errors on camera 0. They were
  overflows of the output port, which still waited for the rows of the frame
  it had locked before the reset, while no line was left to show them. The
  held camera's count is now checked in every case that holds a receiver.
  A hold in blanking counts none, and a hold in mid-line counts exactly the
  one underflow of the step that it cuts, as Row sequencing and flush in the
  specification gives. On the earlier core the new check reads 18fd (A) and
  33fd (B) in ``tb_key_reset_rx_blank``.
* In B the ``RX0_DELAY`` move of ``tb_rx_delay`` changes words of row 11 of
  frame 2 without dropping the frame. The core and the model both keep the
  specification's rule for a damaged frame (Smoothed frame key, Frames that
  close their statistics), so the frame closes its statistics over the words
  that the core took, and the smoothed key carries the damage into every
  later frame. Camera 0's frame 2 is therefore a ``taken`` frame in B, and
  frames 2 to 5 are compared like the others. In A the same move drops frame
  2, which the model follows. Before the IDDRX2F model had a sampling window
  the move changed 92 words, with a frame mean of 63,560 against 63,492 on
  the words as sent. With the window and ``iddr_seed`` 2 it changes 84 words
  of the row and counts 3 sync errors. Which of the two outcomes a variant
  shows depends on the bits drawn in the window, so the case fixes the seed
  (receiver document, Sampling window in simulation).

The same parser fault had also kept the early L flags of ``tb_short_frames``
from being sent. Once they were sent, the case found that an early-ended frame
left its last lines without rows at the port. The core now sends them as black
rows, and the case passes in both variants.

``tb_full_clock_loss`` took 2.01 frames in A and 2.02 in B to show video again
before the relock fix. The fix ends black at the receiver release and cuts a
black frame that began just before it; the full case is being rerun on the
committed RTL.

Not covered yet
---------------

* The first-cycle accesses after ``CORE_RESET`` and ``RXn_RESET`` are
  reported (the FIFO and the settings load as the core leaves reset, the
  sensor position as a receiver leaves it), but only the ``osc`` reset has a
  host transfer timed into its first cycle. An SPI transfer cannot end
  within a microsecond of the write that releases the core.
* ``RXn_DELAY`` takes only the values of ``tb_rx_delay`` and
  ``tb_rx_window`` in the cases, and
  the sensor clock is in the middle of the bit in every case. The window zones are measured by
  ``tb/top/window_probe.py``, which is not part of ``make tb-short``, and no
  case runs a host search over the delay yet.
* No case runs lane skews of whole bit times, the sensor's ``XCLR``
  response or I2C accesses of sensor registers yet. The sensor and I2C
  models were checked by probe runs that are not in the repository.
* Clock loss of both cameras at different times in B, and loss during a
  pending commit.
* The smoke test on the synthesized netlist (``make gate-smoke``, case
  ``tb_scenes``) compares every pixel and passes in A and B on the RTL of
  8a2c78c, but its build (``GATE_LEVEL``) leaves out the checks that read nets
  inside the RTL: the receive FIFO read port and row sequencer at a core or
  receiver release, ``geometry_static`` with its poke, and host transfers
  timed before the first ``osc`` clock out of reset. Synthesis renames or
  removes those nets (the FIFO read flags, the power-on count and 34 of the
  92 geometry copy bits), so these checks run on the RTL only, and a case
  that needs one fails at gate level.
* The RTL meets the headlight bound of the smoothed key on frames 5 to 13
  only, where its figures equal the model study's to two decimals (1.64
  codes in A, 1.65 in B), although the state is seeded at frame 4 and not
  at frame 0. Frames 14 to 47 of ``headlights`` (changes of up to 1.17
  codes in A and 1.32 in B in the study) are checked on the model only. A
  full frame takes about 2 minutes of simulation in A and 2.6 in B, so the
  48 frames of ``headlights`` would take 1.6 and 2.1 hours.
* The tunnel settling is taken on the RTL over frames 0 to 47
  (``tb_full_tunnel``, 33 frames against 36). That the mean output code
  stays within the tolerance after frame 47 rests on the 160 frames of the
  model study, which would take about 5.3 and 6.9 hours to simulate. B's
  two cameras get the same frames in this case.

Line coverage
-------------

Verilator counts a line when it holds a procedural statement or a branch.
Continuous assignments and instances carry no count, so a file such as
``ltm_top.sv`` has few counted lines. The figures below merge the 70 short
runs of both variants on the RTL of release 1.1 (b698628, all passed, no
known miss), made from a clean clone with ``make tb-coverage``, which runs::

    build/venv/bin/python tb/top/run_case.py --all-short --jobs 4 --coverage --coverage-min 90

The total over ``rtl/`` is 2,101 of 2,185 lines (96.2 %), above the 90 % the
release needs. Every file not listed reaches 100 %. ``clocks.sv`` and the
packages have no counted line. At release 1.0 (RTL of 8a2c78c, 58 runs) the
total was 2,080 of 2,164 lines (96.1 %).

.. list-table::
   :header-rows: 1

   * - File
     - Lines
     - Covered
     - Coverage
   * - ``rtl/shell/i2c_master.sv``
     - 112
     - 84
     - 75.0 %
   * - ``rtl/core/compress.sv``
     - 63
     - 56
     - 88.9 %
   * - ``rtl/core/luma_log.sv``
     - 55
     - 50
     - 90.9 %
   * - ``rtl/core/frame_key.sv``
     - 132
     - 121
     - 91.7 %
   * - ``rtl/core/row_sequencer.sv``
     - 128
     - 121
     - 94.5 %
   * - ``rtl/shell/rx_lane.sv``
     - 75
     - 71
     - 94.7 %
   * - ``rtl/core/color_recon.sv``
     - 176
     - 169
     - 96.0 %
   * - ``rtl/shell/host_regs.sv``
     - 177
     - 172
     - 97.2 %
   * - ``rtl/core/raw_store.sv``
     - 165
     - 161
     - 97.6 %
   * - ``rtl/shell/video_out.sv``
     - 97
     - 95
     - 97.9 %
   * - ``rtl/shell/video_timing.sv``
     - 213
     - 209
     - 98.1 %
   * - Total ``rtl/``
     - 2,185
     - 2,101
     - 96.2 %

The lines not reached fall into these groups. The groups were worked out on
the RTL of bdcd11b and not recounted line by line since.

* The repeated start, the read byte and the byte end of ``i2c_master`` (28
  lines), because no case reads a sensor register.
* Function bodies in ``compress``, ``luma_log``, ``frame_key``,
  ``color_recon`` and ``raw_store``. They carry no count even where the
  function runs on every pixel (``clamp_linear`` in ``color_recon``), so we
  take them as a limit of the coverage build. Their results are checked by
  the pixel comparison.
* Row sequencer paths for a frame start inside a frame and a one-line frame
  with both F and L (7 lines).
* A wrong second or third word of a code on one lane in ``rx_lane``, a row
  that runs dry in ``video_out`` (``FIFO_ERR``) and the give-up of a wait
  for a frame in ``video_timing``.
* Register reads of ``FRAME_CNT1``, ``LOG_MEAN0``, ``LOG_MEAN1``, ``WB_G``
  and the I2C read data register.

The coverage build and the annotated sources reflect the RTL at build time.
They must be made again after a change to ``rtl/``.

Checks seen to fail
-------------------

Each check was run once on a bad input, in A unless noted, and failed for the
intended reason.

.. list-table::
   :header-rows: 1
   :widths: 24 36 40

   * - Check
     - Bad input
     - Result
   * - Pixel comparison
     - One expected byte flipped (``--spoil-expected``)
     - ``MISMATCH port0 case_frame=1 row=16 column=0 got=024f07
       expected=024e07``, runner exit code 1
   * - SPI setup at the host
     - Host setup raised to 70 ns
     - MISO setup missed on every read bit
   * - I2C fast-mode timing
     - ``I2C_DIV`` set to 93
     - SCL low for 1,279 to 1,293 ns, under the 1,300 ns of fast mode
   * - Output timing
     - ``HFP`` expected as 9
     - Front porch of 8 clocks reported on every line
   * - Latency limit
     - 20-line limit on 192-pixel lines
     - Latency of 21.06 lines reported
   * - Black frames and ``FLAG``
     - A video frame expected black
     - Data in a black frame and ``FLAG`` clear in every line
   * - Alternatives
     - Only the first of four commit outcomes allowed
     - Output differs from the model
   * - Pins held low
     - Pins expected low from the start of the ``CONTROL`` write
     - Output active while held low
   * - Nothing compared
     - No exact frame in the frame table
     - No frame compared
   * - Simulated time-out
     - 200 µs limit
     - Watchdog fires, frames never seen, nothing compared
   * - Missing tool or file
     - ``verilator`` not on ``PATH``, a missing case file, no model package
     - Runner exit code 1 with the reason
   * - Script parsing
     - A step with too few fields (``wait_sensor 0 2``)
     - Step reported as not parsed
   * - Exact sync error count
     - Short frames on the RTL that counts no early L flag
     - ``register 0x08 reads 0000, expected 0002``, likewise ``0x09`` in B
   * - Frames after a dropped frame
     - Short frames on the present RTL
     - Frame 5, after the dropped frame 4, is compared and reports 6,077
       mismatches in A
   * - Steering window against stalls
     - ``tb_stall_frame_slow`` and ``tb_stall_frame_fast`` on a copy of the
       RTL with the former window of 192 and 96 clocks (``--dut``)
     - ``locked frame steered by -1948 clocks, input frame start 252 clocks
       late`` (A, full size), ``video frame 3 never seen`` (A and B, fast,
       full size), and the same in the short runs of B
   * - Stall feature of the sensor model
     - A stall taken back in its own frame, and one of 300 words taken back
       from a line of 276 words
     - ``must be taken back in a later frame`` from the generator, and
       ``frame 2 cannot take back 300 words from one line`` from the sensor
   * - Frames on the taken words
     - B's ``tb_rx_delay`` with frame 2 skipped and modelled on the words as
       sent, and with one recorded word of frame 2 changed (row 20, column
       50, 0x593 to 0xfff)
     - 535, 541 and 413 mismatches in frames 3 to 5, and 291, 203, 216 and
       224 in frames 2 to 5 with ``the core took other words than in the
       recording run``, runner exit code 1 each
   * - Smoothed key cases
     - The six ``tb_key`` cases on the ``frame_key`` and ``ltm_core`` of
       release 1.0 (``--dut``)
     - All 12 runs fail on pixel mismatches
   * - Cut frame in the key state
     - ``--dut`` copies whose ``ltm_core`` lets a dropped frame close its
       statistics, and whose ``frame_key`` also keeps the state past the
       first frame start after a receiver release
     - With the first change alone ``tb_key_short_frame`` fails in A and B.
       With both, ``tb_key_reset_rx`` fails in A and B and
       ``tb_key_clock_loss`` in B
   * - State cleared at the frame start after a release
     - ``--dut`` copy whose ``frame_key`` keeps the state past the first
       frame start after a receiver release
     - ``tb_key_reset_rx_blank`` fails in A and B (24,576 mismatches)
   * - Background change of the smoothed key
     - ``--background-bound 0.1``, and ``tb/top/key_figures.py`` on copies
       of B's run folder of ``tb_full_sequence``: frame 6 of camera 0
       raised by 3 codes, frame 6 left out of the log and the capture,
       camera 1's capture cut to 1 MB
     - ``background changes by 1.64 codes into frame 6 (sequence frame
       10), over the bound of 0.1`` (A), then 4.16 codes with a code that
       differs from the model in frame 6, ``frames [6] missing from the
       capture`` and ``the log accounts for 27648000`` bytes, each with
       exit code 1
   * - Tunnel settling of the smoothed key
     - ``tb/top/key_figures.py`` on the run folders of ``tb_full_tunnel``
       with ``--settle-bound 30`` (A and B) and ``--settle-bound 37`` (B),
       and on copies of B's folder: camera 0's frame 47 raised by 2 codes,
       and one code of camera 1's frame 20 raised in both the capture and
       the expected frames
     - ``settles 33 frames after the step (frame 41), over the bound of
       30`` on every camera, ``run ends 39 frames after the step, too few
       to see the bound of 37 frames and 3 more``, then ``still 2.34 codes
       from the final value in the last frame 47`` with a code that differs
       from the model, and ``model study differs from the case's model in
       frames [20]``, each with exit code 1
   * - Sampling window of the IDDRX2F model
     - ``tb_rx_window`` on the cell model without a window (``--dut``), and
       ``tb_basic`` with the sensor clock at 0.04 bit (``clock_ui``), where
       the sampling edge lies inside the window of every lane in A and of
       lanes 0 to 2 in B
     - ``register 0x08 reads 0000, expected 0010 to ffff`` and ``register
       0x02 reads 0417, expected 0000 under mask 0010`` (A, 0c3f in B).
       ``tb_basic`` shows no video frame in either variant (``first active
       line after 135 lines``, ``video frame 1 never seen``, ``no frame
       compared``), runner exit code 1 each
   * - Window zones of ``window_probe.py``
     - The formula with a setup of 300 ps (``--setup-ps 300``)
     - Seven of the eight lanes of A and B reported as ``MISMATCH``, exit
       code 1
   * - Line coverage limit
     - ``--coverage-min 96`` on the merged data
     - ``FAIL line coverage 95.3% is under 96%``
   * - Coverage data
     - A missing ``coverage.dat`` given to the merge, and a merged file
       with an unknown line
     - ``verilator_coverage`` fails, and the line is reported as unparsed
   * - Growth of the statistics and key units against release 1.0
       (``make units``)
     - Unit figures of release 1.0 with 202 LUTs added in B and a DP16KD
       in A, and a record that does not exist
     - ``A adds 1 DP16KD; B grows by 202 LUTs, over its allowance of 200``
       and ``runs/units-release-9.9.json missing``, exit code 1 for both
   * - Fault table rows M006 and M007 in the smoothed mean of
       ``frame_key``, drawn with seed 11 from lines 53 to 88
     - The clear condition of the state inverted (M006), and ``restarted``
       set to ``1'b10`` (M007)
     - ``stats_key_a`` reports 825 mismatches of 1,000 for M006. M007 is
       caught by the Verilator build (too many digits for a 1-bit number),
       not by the bench's comparison

   * - Deskew limit
     - ``tb_lane_skew`` with lane 1 at 45 bit periods, and
       ``tb_lane_skew_over`` with 44 from power-up
     - At 45 the first phase passes, and after the clock stop ``no video
       after the sensor returned`` (A and B). At
       44 ``register 0x02 reads 0417, expected 0100 under mask 0110``, the
       frame count and ``FLAG0`` differ too (A and B)
   * - Lane offset probe
     - ``tb_lane_skew`` with the offset read at line 0 of frame 4, before the
       lanes relock
     - ``camera 0 lane 2 not locked``
   * - Skew change at a restart
     - ``sensor_skew`` that changes the fraction of lane 1 (44.45 for
       44.15)
     - ``skew of lane 1 changes its fraction of a bit``
   * - Clock losses of both cameras (B)
     - ``tb_clock_loss_overlap`` with camera 0's frame 5 not marked lost,
       and ``tb_clock_loss_apart`` expecting ``FIFO_ERR1`` at 0
     - ``video frame 5 never seen`` and ``output differs from the model``,
       and ``register 0x0b reads 0001, expected 0000``
   * - Commit at a clock loss
     - ``tb_commit_clock_loss`` expecting the first frame after the return
       on the first commit only, with a limit of 5 ``osc`` clocks for the
       pending bit, and ``tb_clock_loss`` with ``expect_load_on_hold``
       but no commit
     - ``output differs from the model`` (A and B), ``load still pending 5
       osc clocks after the hold`` (A and B), ``no load pending for camera 0
       at the hold``
   * - Sensor register access
     - ``tb_i2c_registers`` expecting bus 1's model ID on bus 0, a refused
       write to 0x1A, an accepted one to 0x2B, a read while ``XCLR`` is low
       and ``s1_xclr`` high in A
     - ``register 0001 reads 31 on bus 0, expected 32`` (A and B), ``ACK 1,
       expected 0`` on both bytes of the refused write, ``ACK 0, expected
       1`` on every byte to 0x2B and while ``XCLR`` is low, where the read
       returns 0xFF, and ``pin xclr1 is 0, expected 1``
   * - Every new case
     - ``--spoil-expected`` on ``tb_lane_skew``, ``tb_lane_skew_over``,
       ``tb_clock_loss_overlap``, ``tb_clock_loss_apart`` and
       ``tb_commit_clock_loss`` (``tb_i2c_registers`` compares no video)
     - one mismatch each in A and B, runner exit code 1

Run times
---------

Each simulation runs on one core, and the runner's build is cached:

.. list-table::
   :header-rows: 1

   * - Variant
     - Build
     - Short cases
     - Simulation, all short cases
     - One short case
     - ``tb_full``
     - ``tb_full_clock_loss``
   * - A
     - 82 s
     - 22
     - 130 s
     - 1 to 13 s
     - 528 s
     - 878 s
   * - B
     - 230 s
     - 23
     - 368 s
     - 3 to 28 s
     - 641 s
     - 1,176 s

With two simulations side by side (the default), ``make tb-short`` takes
about 3 minutes for A and 7 for B, builds included. The coverage build takes
155 s for A and 468 s for B, and the coverage run over all short cases took
15 minutes with four jobs.

On 1759ffd, with the IDDRX2F window model, the 82 short runs took 332 s of
simulation in A (39 runs) and 837 s in B (43 runs), and 6.6 minutes with
three side by side on built binaries (``--all-short --jobs 3``). Of that the
six bring-up cases take 23 s in A (4.7 to 7.1 s each) and 100 s in B (11.8
to 19.5 s each). Run alone before the window model, the cases that compare
video took 3 to 5 s in A and 9 to 11 s in B.
