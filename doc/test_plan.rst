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

The core latency is checked on every frame. The testbench counts the core
clocks from a camera's ``frame_start`` to the first beat of row 0 at the
input of its output port (``out_valid``, ``out_sol``, ``out_row`` and
``out_first`` in ``ltm_top``) and subtracts the clocks between the row
sequencer's steps of rows 0 and 19. The result must equal ``CORE_LATENCY``
of the output timing note, which ``tb/top/gen_vectors.py`` passes as
``+core_latency``. The 19 lines are taken as measured, because drift, stalls
and B's lines of alternately whole and half words move them by a few clocks
(3,684 clocks against 3,686 nominal on B's short lines of 194 pixel times).
The summary line ``CORE_LATENCY`` also gives the figure less 19 nominal line
times. A camera that shows video and brings no row 0 to its port fails. With
``+core_latency_built=1`` the figure that each port is built with must equal
it as well. The check reads core nets, so at gate level it is left out with
a note.

Bring-up cases
--------------

A case whose steps hold ``bringup`` has no setup. The generator writes the
host's bring-up sequence of the interface document into the script, step by
step, and the testbench's host runs the sensor set-up over I2C
(``sensor_setup``: model ID, four format registers written and read back,
streaming bit), the delay search (``delay_search``) and the final wait for
video (``bringup_video``) from register reads alone. Its
waits are counted in line times of the geometry it wrote, never taken from
the sensor model. Each window prints a ``WINDOW`` line, and each camera a
``SEARCH camera <n> chose <setting>`` line or a ``SEARCH camera <n> fault``
line. ``search_clock_stop`` stops a sensor clock in the window of a given
setting. Frame 0 of the case is the first one that starts after the video
wait, and the captures are armed from there.

The search frames are not compared, but their statistics seed the smoothed
key of frame 0. A case with ``history`` in its expectations therefore runs
twice, as for ``taken`` frames. The first run records every frame that the
core starts before frame 0 (``early_row`` lines), with whether its key came
from ``DEFAULT_LOG`` and whether the default settings were active. The model
runs these early frames from the last one on ``DEFAULT_LOG`` without forming
their pixels, so that it enters frame 0 with the core's key state. A dropped
early frame keeps the state, and an early frame that did not end fails the
generator. The second run must record the same early frames.

The runner takes the margin of every setting from the case's sensor options
(``clock_ui``, the lane skews, ``jitter_ps`` and ``lane_jitter_ps``), the
setup and hold of the IDDRX2F model and the tap of the DELAYF model, both
read from ``tb/cells``. A setting is inside a transition zone when a data
edge of some lane, delayed by its taps, falls from the setup time before to
the hold time after a sampling edge, widened by the lane jitter and, between
bit steps, by twice the common jitter. The run fails when the chosen setting
leaves more than 8 taps less than the best setting of the range, when a
camera listed in ``search_fault`` finds a setting or has one with a positive
margin, and when a counted window disagrees with the zones by more than a
tap. ``--plusarg`` passes a plusarg to the simulator: ``search_rule=middle``
makes the host take the middle of the longest clean run, and
``search_ignore_lost=1`` makes it count every window. ``--late-geometry``
writes the geometry after the core release.

Running
-------

``make tb-short`` runs every short-frame case on both variants except the
variants that a case marks ``long``, which ``make tb-long`` runs as part of
``make full``. ``make tb-full`` runs every case with a full-size form, which
is twelve runs.
``make tb-tunnel`` runs ``tb_full_tunnel`` alone. Full-size runs start
longest first, ordered by their frame count with a frame of B counted 1.3
times, so the two tunnel runs start at once and the short ones fill the other
jobs. ``make tb-full`` runs six simulations side by side
(``TB_FULL_JOBS``), because in ``make full`` place and route holds 8 of the
release machine's 15 cores. ``--list`` prints the runs of a selection in
the order in which they start, without running them. Single cases are run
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
again. With the core latency check and the cases ``tb_commit_all``,
``tb_commit_all_late`` and ``tb_core_latency`` added, 75 of the 76 short runs
passed on the RTL of 15fa3bd (``--all-short --jobs 3``), and
``tb_core_latency`` missed in B as listed. ``tb_full`` (``--full``) passed
in both variants on the same RTL with the latency check. With the per-unit
settings copies and the register after the colour segment choice, whose
ports are built with 97 and 127, all 76 short runs passed (``--all-short
--jobs 2``, RTL of commit 2010993 with B's figure raised to 127), each frame
measuring 97 in A and 127 in B.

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
   * - ``tb_sync_err_apart``
     - Sensor 0 at +50 ppm with lane 2 one ``rx_sclk`` clock (four bit
       periods) behind lane 0, and the EAV flag word 0x910 on lanes 0 and 2
       in one line of each of frames 1 to 8, at a different line each frame.
       ``SYNC_ERR0``, read and cleared two lines after each such line, reads
       1 or 2, never 0. The drift of 3.6 ns per short frame moves the pair of
       errors across the core clock, so that some pairs fall between two
       core edges.
     - receiver event crossing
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
   * - ``tb_bringup_low``, ``tb_bringup_middle``, ``tb_bringup_high``
     - The host's bring-up from ``RESET_N`` to the first frame without
       ``FLAG``, with the delay search at three clock-to-data skews that the
       host does not know (``clock_ui`` in the case titles): a transition zone
       over the low end of the range, in its middle and over its high end. In
       B each case gives camera 1 another skew. The chosen setting must lie
       within 8 taps of the best margin of the range, every counted window
       must agree with the zones to a tap, and the video from the first
       commit on is compared with the model. Only the middle case runs in
       CI.
     - N1, N3, bring-up
     - passes, chose 54, 23 and 70 (margins 23.2, 22.6 and 24.2 taps
       against 24.2, 24.6 and 24.2)
     - passes, camera 0 chose 110, 0 and 34 (61.3, 50.1 and 60.9 taps
       against 62.3, 50.1 and 62.5), camera 1 chose 34, 0 and 6 (60.9,
       37.5 and 62.0 against 62.5, 37.5 and 62.4)
   * - ``tb_bringup_clock_stop``
     - The sensor clock stops for 100 µs (A, in the window of setting 28) or
       120 µs (B, camera 0 in the window of setting 108 while camera 1
       searches). The window is not counted and is repeated after the
       return, and the choice stays within 8 taps. B runs outside CI.
     - N2
     - passes, chose 23 (22.6 taps against 24.6)
     - passes, camera 0 chose 110 (61.3 against 62.3), camera 1 chose 0
       (50.1 against 50.1)
   * - ``tb_bringup_no_clean``
     - Lane jitter of 1.0 ns (A, camera 0) or 2.0 ns (B, camera 1) peak
       closes the eye at every setting. No window is clean, the host holds
       ``RXn_RESET`` and reports a link fault, ``FLAG`` stays high for that
       camera, and in B camera 0 is brought up and compared as usual. B
       runs outside CI.
     - bring-up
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
   * - ``tb_commit_all``
     - Every settings register from 0x20 to 0x33 committed in line 10 of
       frame 0 and back to its default in line 16 of frame 1. Frame 0 has 20
       lines, so frame 1 runs on the new ``DEFAULT_LOG``. Reverted alone in
       the model (``tb/top/settings_effect.py``), each register of the first
       commit changes 810 to 3,794 of the 4,096 pixels of frame 1, and each
       of the second 2,003 to 4,095 pixels of frame 2, except
       ``DEFAULT_LOG``, which the valid key state leaves unused there. ``STATUS`` shows both loads pending until the next
       frame start. Frames 1 to 3 are exact from their first pixel on one
       schedule, so a unit copy taken a clock late (beat 0 decompanded with
       the previous curve) or a frame late fails.
     - N4, N5, R5
     - passes
     - passes
   * - ``tb_commit_all_late``
     - The same set committed with its last SCK edge 110 ns before the core
       frame start of frame 1 and taken there. The interface document gives
       at most 4 ``osc`` clocks from that edge to the load request and 3
       ``core`` clocks through its synchronizer (94 ns), and the rest covers
       the aim. In B sensor 1 starts 0.01 lines after sensor 0, so both
       cameras take the set at their edge. Each register alone changes 875
       to 3,769 pixels of frame 1. On the RTL of 15fa3bd the same case
       passed with the commit at -90 ns and took the set a frame later at
       -80 ns.
     - N4, N5, R5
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
   * - ``tb_core_latency``
     - Core latency of every frame and the figure that the ports are built
       with, both against ``CORE_LATENCY`` of the output timing note.
     - N9
     - passes (97)
     - passes (127)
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
     - Full-size frames 0 to 47 of ``tunnel_step`` on camera 0, across the
       step at frame 8, and in B frames 0 to 47 of ``headlights`` on camera
       1, every pixel compared with the model. Camera 0's settling figure
       counts the frames after frame 8 until the whole picture's mean output
       code stays within 1 code of the model study's final value (frame 159
       at K = 0). It fails over the specification's 36 frames, when the code
       is still outside in frame 47, when the run ends fewer than 3 frames
       after the bound, when a code differs from the model's or when the
       study and the case's model differ. Camera 1 carries the headlight
       figure over the specification's frames 1 to 47. In B each camera also
       has an apart figure (Key figures at full size). ``make full`` runs
       the case in both variants. Simulation took 189 minutes in A and 217
       in B, run side by side with nothing else on the machine on b53baba.
     - smoothed key, key per camera, R1
     - passes, 33 frames (b53baba)
     - passes, 33 frames on camera 0, camera 1 largest change 1.65 codes
       (b53baba)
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

Key figures at full size
~~~~~~~~~~~~~~~~~~~~~~~~

The smoothed key's figures are taken from the captured frames of one camera,
from case frame 1 on, because frame 0 runs on ``DEFAULT_LOG``. Every figure
also fails when a mean output code differs from the model's or a frame is
missing from the capture. The runner prints the case frames and sequence
frames of each figure with its result.

.. list-table::
   :header-rows: 1
   :widths: 16 10 20 30 24

   * - Case
     - Camera
     - Sequence frames
     - Figure
     - Bound
   * - ``tb_full_sequence``
     - 0
     - ``headlights`` 4 to 13
     - Largest change of the background between two frames, over the
       changes into sequence frames 6 to 13
     - 2.0 codes (specification)
   * - ``tb_full_sequence``
     - 1 (B)
     - ``tunnel_step`` 4 to 13
     - Whole picture equal to the model in sequence frames 5 to 13
     - none
   * - ``tb_full_tunnel``
     - 0
     - ``tunnel_step`` 0 to 47
     - Settling after the step at frame 8, judged on frames 8 to 47, with
       the final value from the model study's frame 159
     - 36 frames (specification)
   * - ``tb_full_tunnel``
     - 1 (B)
     - ``headlights`` 0 to 47
     - Largest change of the background between two frames, over the
       changes into frames 2 to 47
     - 2.0 codes (specification)
   * - ``tb_full_tunnel``
     - 0 and 1 (B)
     - both of the above
     - Apart: the changes into frames 2 to 47 where this camera's whole
       picture moves by more than 1 code and by at least five times the
       other camera's change
     - at least one such frame per camera

The apart figure shows that the key states of B's cameras are kept apart.
After frame 8 the tunnel picture is static, so camera 0's change comes from
its key alone, and a camera 1 that took camera 0's key would move with it.
In the model at B's size camera 0 is apart into frames 8 to 11, 13, 14, 16
to 18 and 21 (9.85 codes against 0.93 into frame 9), and camera 1 into frames
6, 7 and 36 (3.40 codes against 0.00 into frame 7, the first frame on a key
that took the headlights). The pixel comparison with each camera's own model
is the stronger check. The figure names the frames in which the two keys
differ most plainly.

Known misses
------------

Known misses are listed in ``tests/cases/known_misses.txt``. The runner still
runs them and prints their problems, counts them apart, and fails if a listed
case passes, so the list cannot outlive its miss.

* ``tb_gaps`` was listed in both variants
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

* The commit cases show the first pixel of a frame only for the registers
  whose change reaches it. Reverted alone, ``CCM_02`` and ``EPS`` leave
  beat 0 of row 0 unchanged in ``tb_commit_all``, so scale selection's load
  of ``EPS`` and β at the first beat is shown only together with
  ``KEY_RECIP`` and ``DEFAULT_LOG``. ``DEFAULT_LOG`` is seen at the first
  commit only, because it needs a key state that is not valid.
* ``tb_commit_all_late`` aims its commit from the core frame offset of the
  frame before. Its margin rests on the SPI and synchronizer figures of the
  interface document, and the boundary was seen at a single host phase
  (seed 1).
* In a scratch run of ``tb_commit_all_late`` with sensor 1 starting at the
  same time as sensor 0 (``start_lines`` 0), receiver 1 was never released
  and port 1 showed no video in B. This was not examined. The case starts
  sensor 1 0.01 lines later.
* ``tb_rx_delay`` uses settings and an IDDRX2F model seed chosen per
  variant, so that every setting lies outside the window zones. Behaviour
  inside a zone is shown by ``tb_rx_window`` and the bring-up cases only.
* A probe of ``tb_reset_rx0`` in A with lane 3 skewed by 36 bit periods or
  more read ``FIFO_ERR0`` as 0. This was not examined.
* The first-cycle accesses after ``CORE_RESET`` and ``RXn_RESET`` are
  reported (the FIFO and the settings load as the core leaves reset, the
  sensor position as a receiver leaves it), but only the ``osc`` reset has a
  host transfer timed into its first cycle. An SPI transfer cannot end
  within a microsecond of the write that releases the core.
* The window zones are measured by ``tb/top/window_probe.py``, which is not
  part of ``make tb-short``. The bring-up cases check every counted window
  against the zone formula instead, but only at the settings that the
  search visits and with the testbench's default lane skews.
* The bring-up cases run at the short geometry only (a full-size search takes
  about 0.3 s of simulated time, hours of simulation), and B's bring-up
  runs other than ``tb_bringup_middle`` run only in ``make full``.
* A window that starts while the receiver is still held after a clock loss
  in the settle wait is covered by reasoning only (interface, Delay search):
  no case places a loss there.
* ``tb_i2c_registers`` refuses an address and a read while ``XCLR`` is
  low, but in the bring-up cases every I2C access succeeds. No case gives a
  sensor NACK or a wrong read-back during the bring-up, so the host's stop
  of a sensor's bring-up at step 6 is not run.
* The I2C master cannot send a stop alone, so the host ends a refused
  transaction with one more written byte that carries the stop (interface,
  Sensor register access), a byte time (about 26 µs) longer than a stop.
  No case checks the bus after that byte beyond the stop itself.
* The smoke test on the synthesized netlist (``make gate-smoke``, case
  ``tb_scenes``) compares every pixel and passes in A and B on the RTL of
  release 1.2 (clean clone of 30785a9, 721 s in A and 1,021 s in B), but its
  build (``GATE_LEVEL``) leaves out the checks that read nets
  inside the RTL: the receive FIFO read port and row sequencer at a core or
  receiver release, ``geometry_static`` with its poke, and host transfers
  timed before the first ``osc`` clock out of reset. Synthesis renames or
  removes those nets (the FIFO read flags, the power-on count and 34 of the
  92 geometry copy bits), so these checks run on the RTL only, and a case
  that needs one fails at gate level.
* In A the RTL meets the headlight bound of the smoothed key on frames 5 to
  13 only (``tb_full_sequence``), where its figure equals the model study's
  to two decimals (1.64 codes), although the state is seeded at frame 4 and
  not at frame 0. Frames 14 to 47 of ``headlights`` (changes of up to 1.17
  codes in the study) are checked on the model only in A, because A has no
  second camera to carry them beside the tunnel. In B camera 1 of
  ``tb_full_tunnel`` carries the whole sequence, frames 1 to 47, with a
  largest change of 1.65 codes into frame 10 (tunnel run of ad77057, the
  RTL of release 1.2).
* The tunnel settling is taken on the RTL over frames 0 to 47
  (``tb_full_tunnel``, 33 frames against 36). That the mean output code
  stays within the tolerance after frame 47 rests on the 160 frames of the
  model study, which would take about 5.3 and 6.9 hours to simulate. In B
  only camera 0 has a tunnel step.

Line coverage
-------------

Verilator counts a line when it holds a procedural statement or a branch.
Continuous assignments and instances carry no count, so a file such as
``ltm_top.sv`` has few counted lines. The figures below merge the 92 short
runs of both variants on the RTL of release 1.2 (``make tb-coverage`` on
c3dbeec, all passed, no known miss), which runs::

    build/venv/bin/python tb/top/run_case.py --all-short --jobs 4 --coverage --coverage-min 90

The total over ``rtl/`` is 2,163 of 2,207 lines (98.0 %), above the 90 % the
release needs. The run took 16 min 17 s. A repeat on a clean clone of
30785a9, whose RTL is that of the release run (70ca987), gave the same 2,163
of 2,207 lines in 15 min 35 s. Every file not listed reaches 100 %. ``clocks.sv`` and the packages have no counted line. The runs of
``make tb-long`` are not part of the figure. On the RTL of release 1.1
(b698628, 70 runs) the total was 2,101 of 2,185 lines (96.2 %), and at
release 1.0 (8a2c78c, 58 runs) 2,080 of 2,164 (96.1 %).

.. list-table::
   :header-rows: 1

   * - File
     - Lines
     - Covered
     - Coverage
   * - ``rtl/core/compress.sv``
     - 64
     - 57
     - 89.1 %
   * - ``rtl/core/luma_log.sv``
     - 55
     - 50
     - 90.9 %
   * - ``rtl/core/frame_key.sv``
     - 132
     - 121
     - 91.7 %
   * - ``rtl/core/color_recon.sv``
     - 186
     - 179
     - 96.2 %
   * - ``rtl/core/row_sequencer.sv``
     - 128
     - 124
     - 96.9 %
   * - ``rtl/core/raw_store.sv``
     - 165
     - 161
     - 97.6 %
   * - ``rtl/shell/video_out.sv``
     - 97
     - 95
     - 97.9 %
   * - ``rtl/shell/host_regs.sv``
     - 177
     - 174
     - 98.3 %
   * - ``rtl/shell/i2c_master.sv``
     - 112
     - 111
     - 99.1 %
   * - Total ``rtl/``
     - 2,207
     - 2,163
     - 98.0 %

The lines not reached fall into these groups. The groups were worked out on
the RTL of bdcd11b and not recounted line by line since, apart from
``i2c_master``.

* One line of ``i2c_master``. Its repeated start, read byte and byte end,
  28 lines missed at release 1.1, are now reached by the sensor register
  reads.
* Function bodies in ``compress``, ``luma_log``, ``frame_key``,
  ``color_recon`` and ``raw_store``. They carry no count even where the
  function runs on every pixel (``clamp_linear`` in ``color_recon``), so we
  take them as a limit of the coverage build. Their results are checked by
  the pixel comparison.
* Row sequencer paths for a frame start inside a frame and a one-line frame
  with both F and L (7 lines at bdcd11b, 4 now).
* A row that runs dry in ``video_out`` (``FIFO_ERR``). The wrong code words
  of ``rx_lane`` and the give-up of ``video_timing`` missed at release 1.1
  are now reached.
* Register reads of ``FRAME_CNT1``, ``LOG_MEAN0``, ``LOG_MEAN1``, ``WB_G``
  and the I2C read data register.

The coverage build and the annotated sources reflect the RTL at build time.
They must be made again after a change to ``rtl/``.

Fault injection
---------------

CI plants faults in copies of the design and its constraints and fails unless
the checks catch each one. The fault table ``tests/cases/mutants.csv`` lists
them. A row gives the file, the text of the line (and which of several equal
lines), an operator from the fixed list in ``flow/mutants.py``, the check
that must catch the fault, a status and a note. A row follows its line when
the line moves or is rewritten, by its exact text first and by the closest
line of its file otherwise.

``make mutants`` copies the tree for each row, plants the fault and builds
the copy before the check runs. A mutant that does not build is not a catch.

* An RTL row is first read by ``read_slang`` in both variants (``make
  elaborate``, about 4 s), as synthesis reads it, and then built by the
  Verilator builds of its own check (``run_units.py --build-only`` with the
  check's arguments), so the check that follows reuses them.
* A constraint row is built by nextpnr-ecp5 on a stand-in design with the
  ports of ``ltm_top`` and glue logic between them. nextpnr must bind every
  port to its ball, route and write the configuration (``--textcfg``). At
  these steps it refuses a ball that is not a user I/O of the package, two
  ports on one ball, an unknown I/O standard and mixed I/O voltages in one
  bank. The stand-in builds in about 2 s.
* A row of any other kind has no build step, and the run fails on it.

.. list-table::
   :header-rows: 1

   * - Status
     - Run
     - Passes when
   * - ``live``
     - build, then check
     - the mutant builds and the check fails
   * - ``missed``
     - build, then check
     - the mutant builds and the check still passes
   * - ``not building``
     - build only
     - the build still fails
   * - ``equivalent``
     - none
     - always, the row is only reported

The run also fails with fewer than three live rows or with no live row in the
constraints or flow settings. A row that does not build or is shown to be
equivalent stays in the table with its reason in the note, and one new row is
drawn for it. Later draws only add rows.

Draws
~~~~~

Rows are drawn by the script and committed before any run::

   python3 flow/mutants.py draw --count N --seed S [--lines FIRST-LAST] --check CHECK FILE...
   python3 flow/mutants.py replace ID [--seed S]

``replace`` takes the file, line range, seed and check of the row it
replaces and draws one row from them. The seed restarts the draw and every
line already in the table is passed over, so the same command finds the next
line when a replacement fails in turn. It refuses a live row and a row whose
line has left its range. Every draw whose seed is known used seed 11. M006 and M007
were drawn with ``draw --count 2 --seed 11 --lines 53-88`` on
``rtl/core/frame_key.sv``, which is unchanged since. The note of M005 gives
no seed, but ``draw --count 1 --seed 11`` on the LPF of 601efdd gives exactly
M005. The command that drew M001 to M004 is not recorded.

The replacements were drawn in order, each committed before its run:

* M008 by ``replace M007``, from lines 53 to 88 of ``frame_key.sv``.
* M009 by ``replace M005 --seed 11``, from the whole LPF.
* M010 by ``replace M009`` and M011 by ``replace M010``, each after the row
  before it was seen not to build.
* M012 by ``replace M001 --seed 11``, from the whole of ``compress.sv``,
  after ``make elaborate`` joined the build of an RTL row and M001 was seen
  not to build.

Results
~~~~~~~

``make mutants`` on a968ef4 took 267 s on four cores (``taskset -c 4-7``),
against 276 s for the seven rows of 15fa3bd on the same cores. It gave:

.. list-table::
   :header-rows: 1
   :widths: 7 40 16 37

   * - Row
     - Fault
     - Status
     - Outcome
   * - M001
     - ``x0_hold[1]`` to ``x0_hold[2]`` in ``compress``
     - not building
     - ``read_slang`` refuses element 2 of a two-element array
       (``-Windex-oob``), which Verilator builds
   * - M002
     - ``{1'b0, x0_hold[1]}`` to ``{1'b1, ...}`` in ``compress``
     - live
     - caught, ``compress_a`` 5,429 mismatches of 14,080
   * - M003
     - second ``mean_valid <= 1'b0`` to ``1'b1`` in ``frame_stats``
     - live
     - caught, ``stats_key_a`` reports 1,127,244 mismatches with 90
       values compared
   * - M004
     - ``exponent - 5'd1`` to ``+`` in ``frame_key``
     - live
     - caught, ``stats_key_a`` 711 mismatches of 1,000
   * - M005
     - ``v1_hs`` from E11 to E12
     - not building
     - nextpnr cannot bind ``v1_hs`` to E12, which ``v0_data[2]`` holds
   * - M006
     - clear condition of the smoothed state inverted in ``frame_key``
     - live
     - caught, ``stats_key_a`` 825 mismatches of 1,000
   * - M007
     - ``restarted <= 1'b1`` to ``1'b10`` in ``frame_key``
     - not building
     - Verilator refuses ``1'b10`` (too many digits for a 1-bit number)
   * - M008
     - ``smoothed[STATE_W-1:KEY_SHIFT]`` to ``STATE_W-2`` in ``frame_key``
       (the top bit of ``S >> K`` is lost)
     - live
     - caught, ``stats_key_a`` 432 mismatches of 1,000
   * - M009
     - ``v1_de`` from D11 to D12
     - not building
     - nextpnr cannot bind ``v1_de`` to D12, which ``v0_data[1]`` holds
   * - M010
     - ``v0_vs`` from LVCMOS33 to LVCMOS25
     - not building
     - nextpnr refuses 3.3 V and 2.5 V in bank 1
   * - M011
     - ``s1_d[2]`` from LVDS to LVCMOS25
     - live
     - caught, ``flow/pinout.py`` reports 3 errors
   * - M012
     - ``channel < 3`` to ``channel >= 3`` in the channel loop of
       ``compress``
     - live
     - caught, ``compress_a`` 7,520 mismatches of 14,080

Seven rows are caught, M011 among them in the LPF, and five are listed as not
building. Three of the four LPF draws gave a conflict that nextpnr itself
refuses, because the pins fill their banks densely. M001 was counted as
caught until the build read the RTL with ``read_slang``. The elaboration
stops there, so an RTL row is not synthesized, mapped or placed in its
build.

The stand-in has no DDR input cells, edge clocks or PLL. A constraint that
only the real netlist makes illegal (a sensor pair outside the bank of its
edge clock, say) builds on the stand-in and is left to the pinout check.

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
   * - Apart figures of B's cameras
     - ``tb/top/key_figures.py`` on copies of B's folder of the first 12
       frames of ``tb_full_tunnel``: camera 1's frames replaced by camera
       0's, and camera 1's frames 8 to 11 raised by camera 0's change since
       frame 7
     - ``camera 0 never moves by more than 1 code and 5 times as much as
       camera 1``, the same for camera 1 in the first copy, and ``camera 1
       whole picture differs from the model in frames [8, 9, 10, 11]`` in
       the second, each with exit code 1
   * - Commit of every settings register
     - ``tb_commit_all`` and ``tb_commit_all_late`` on a scratch copy of the
       RTL of 15fa3bd whose ``color_recon`` passes its latch through one
       more register, so the set is taken a clock after the first beat of
       row 0
     - ``tb_commit_all`` fails with 266 mismatches in A and 142 and 173 on
       B's ports, the first at row 0, column 0 of frame 1, and
       ``tb_commit_all_late`` with 10 in A and 68 and 2 in B. On the same
       copy ``tb_commit_edge``, ``tb_commit_early``, ``tb_key_commit`` and
       ``tb_commit_apart`` pass
   * - Commit of every settings register, a frame late
     - Both cases on a scratch copy whose scale selection takes ``EPS``
       through a register loaded by ``frame_start``, which holds the
       previous set
     - 2,239 mismatches in A and 2,239 and 2,139 in B (``tb_commit_all``),
       584 in A and 584 and 577 in B (``tb_commit_all_late``)
   * - Core latency of every frame
     - ``tb_basic`` with ``+core_latency`` of 97 in A and 127 in B, one more
       than the output timing note
     - ``1920 core clocks from frame_start to row 0, 1824 between the steps
       of rows 0 and 19, so 96 against the specification's 97`` on each of
       the four frames in A, and 126 against 127 on each frame of both
       cameras in B, exit code 1
   * - Core latency after a new pipeline register
     - ``tb_basic``, ``tb_core_latency`` and both ``tb_commit_all`` cases
       (``--dut``) on an uncommitted working copy of the release 1.2 RTL
       with the register after the segment choice of the colour
       decompanding, whose ports still use the former figure
     - 97 against 96 in A and 127 against 126 in B on every frame, every
       pixel still equal to the model, all eight runs fail
   * - Figure the ports are built with
     - ``tb_core_latency`` in B on the RTL of 15fa3bd
     - ``the port is built with CORE_LATENCY = 122, the specification gives
       126`` on both cameras (then a known miss)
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
   * - Margin of the chosen ``RXn_DELAY`` (this and the following bring-up
       rows on 2d5223c unless noted)
     - ``tb_bringup_middle`` in B with ``--plusarg search_rule=middle``, the
       middle of the longest clean run
     - ``setting 24 leaves 26.1 taps, 24.0 under the best of 50.1`` (camera
       0) and ``setting 18 leaves 19.5 taps, 18.0 under the best of 37.5``
       (camera 1), while the video stays exact, exit code 1
   * - Window counting after a clock loss (N2)
     - ``tb_bringup_clock_stop`` with ``--plusarg search_ignore_lost=1``,
       a host that counts every window
     - A chose 3 (6.6 taps against 24.6) with ``setting 28 errored at a
       margin of 17.6 taps``, B's camera 0 chose 78 (29.3 against 62.3)
       with setting 108 errored at 59.3 taps, exit code 1 each
   * - Geometry written under ``CORE_RESET`` (N3)
     - ``tb_bringup_middle`` in A with ``--late-geometry``
     - Settings 0, 32 and 108 errored at margins of 3.6 to 23.4 taps, the
       search chose 127 (6.7 taps against 24.6), the commit stayed pending
       and no frame was compared, exit code 1
   * - Settle wait after an errored window
     - ``tb_bringup_clock_stop`` in B before 7475e11, where every settle
       wait was ``V_TOTAL`` − ``V_ACTIVE`` + 2 lines
     - ``camera 1 setting 104 errored at a margin of 1.4 taps``: a frame
       start a frame after the move from 100 counted one core error
   * - Repeat after a clock loss without the aligned bit
     - A scratch host that waits for ``STATUS`` bits 2 + n and 4 + n after an
       uncounted window, with the clock stopped in the window of setting 60
       (inside the zone) of ``tb_bringup_clock_stop`` in A
     - The search never resumed and the watchdog ended the run at 8,443 µs,
       while the committed host passes the same case (chose 23)
   * - Link fault expectation
     - ``tb_bringup_no_clean`` in A without its lane jitter
     - ``expected no clean setting, found ['82']`` and ``setting 82 has a
       margin of 24.3 taps``, exit code 1
   * - Key state from the early frames
     - ``tb_bringup_middle`` in A without ``history``, and
       ``same_history`` on a copy of the clock-stop run with one recorded
       word changed, and on a recording cut inside the last early frame
     - 11,262 mismatches in the exact frames, ``the early frames differ
       from those of the recording run``, and ``early frame 34 did not
       end``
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
     - ``stats_key_a`` reports 825 mismatches of 1,000 for M006. M007 fails
       in the Verilator build (too many digits for a 1-bit number), not in
       the bench's comparison, and is now listed as not building
   * - Build of each mutant before its check (``make mutants`` on 7e4f501)
     - The table of 15fa3bd, with M005 and M007 live
     - ``M005 site_shift does not build ... cannot be bound to bel
       'X74/Y0/PIOB' since it is already bound to cell 'v0_data[2]$tr_io'``
       and ``M007 constant_increment does not build ... Too many digits for
       1 bit number``, each with ``FAIL, the table gives live``, and the
       script exits with 1. The script of 15fa3bd had counted both as caught
   * - A row listed as not building
     - M008 marked ``not building`` in a scratch edit of the table
     - ``M008 constant_increment builds ... FAIL, the table gives not
       building``, exit code 1
   * - Line range of ``mutants.py replace`` (``make flow-test``)
     - A copy of the script without the range test
     - ``test_row_that_left_its_lines_is_not_replaced`` fails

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
   * - Receive FIFO stop (``make unit-test``)
     - ``async_fifo`` of 3b88cd8, whose stop flags are set between edges
     - ``fifo_fast_write`` and ``fifo_slow_write`` fail with 800 violations
       each, ``write side changed between wr_clk edges, wr_ready 0 wr_open 1
       wr_level 2, 2985 ps after the edge``; with only write-side resets, 400
       of 400 read-side changes between ``rd_clk`` edges. Four altered copies
       of the mended FIFO (a torn pointer pair, no pointer copy on the read
       side, a skipped slot, a suppressed take) fail the order and resume
       checks
   * - Code errors one ``rx_sclk`` clock apart
     - ``tb_sync_err_apart`` on the RTL of 3b88cd8, whose event crossing is a
       single toggle
     - A reads 2 0 2 2 0 0 2 2 over frames 1 to 8, ``register 0x08 reads
       0000, expected 0001 to 0002`` three times; B reads 2 on every frame
       and passes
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

The bring-up cases run twice each (recording and judged run), so they are
the longest short cases. The figures below come from ``run_case.py --jobs 3
tests/cases/tb_bringup_*.json`` on b660776, three runs side by side. The
runner time holds both runs and the model.

.. list-table::
   :header-rows: 1

   * - Case
     - Simulated, A
     - Runner, A
     - Simulated, B
     - Runner, B
     - In CI
   * - ``tb_bringup_low``
     - 5.53 ms
     - 92 s
     - 10.95 ms
     - 313 s
     - no
   * - ``tb_bringup_middle``
     - 5.17 ms
     - 116 s
     - 10.51 ms
     - 293 s
     - A and B
   * - ``tb_bringup_high``
     - 5.53 ms
     - 109 s
     - 10.40 ms
     - 264 s
     - no
   * - ``tb_bringup_clock_stop``
     - 5.34 ms
     - 103 s
     - 11.71 ms
     - 303 s
     - A
   * - ``tb_bringup_no_clean``
     - 5.79 ms
     - 42 s (one run)
     - 11.83 ms
     - 297 s
     - A

The four runs in CI add about 550 s of simulation, about 4.6 minutes with
two jobs. ``make tb-long`` runs the other six, about 1,380 s.

With two simulations side by side (the default), ``make tb-short`` takes
about 3 minutes for A and 7 for B, builds included. The coverage build takes
155 s for A and 468 s for B, and the coverage run over all short cases took
15 minutes with four jobs.

The three cases of the settings copies and the core latency take 2.0 to 2.4 s
each in A and 5.3 to 6.4 s in B. All 76 short runs took 5 min 23 s with
three jobs, both builds included, and ``tb_full`` took 371 s in A and 467 s
in B side by side.

On 1759ffd, with the IDDRX2F window model, the 82 short runs took 332 s of
simulation in A (39 runs) and 837 s in B (43 runs), and 6.6 minutes with
three side by side on built binaries (``--all-short --jobs 3``). Of that the
six bring-up cases take 23 s in A (4.7 to 7.1 s each) and 100 s in B (11.8
to 19.5 s each). Run alone before the window model, the cases that compare
video took 3 to 5 s in A and 9 to 11 s in B.

On be80372, the RTL of release 1.2, ``make tb-short`` ran its 92 runs (45 in
A, 47 in B) and all passed. With six jobs it took under 12 minutes together
with the unit, model and flow tests, while place and route held eight cores.
``make tb-long`` ran its six runs in 15 min 5 s with three jobs, the longest
being ``tb_bringup_clock_stop`` in B (396 s), and all passed.
