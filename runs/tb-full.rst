Full-frame runs in Verilator
============================

Commit: 9259ba2 (stall allowance in the output lead, shared color matrix
exponent, decompanding by multiplier).

We ran every case that has a full-size form on both variants::

    build/venv/bin/python tb/top/run_case.py --all-full --jobs 4

``tb_full`` streams three full frames of HDR scenes. ``tb_full_clock_loss``
streams six full frames (street_lamps, tunnel_exit) from bit-level LVDS
sensors at 1920x1080 (A) or 1280x720 on two cameras (B). The clock of sensor
0 stops in line 600 of frame 1 and returns three lines after the start of
frame 2, the slowest phase for recovery. Every pixel of every mapped frame is
compared with the bit-exact model.

.. list-table::
   :header-rows: 1

   * - Figure
     - A
     - B port 0
     - B port 1
   * - ``tb_full``: frames exact against the model, mismatches
     - 2 of 3, 0
     - 2 of 3, 0
     - 2 of 3, 0
   * - ``tb_full``: latency, sensor line 0 to output line 0
     - 19.236 lines, spread 2.0 ns
     - 19.226 lines, spread 1.9 ns
     - 19.226 lines, spread 1.3 ns
   * - ``tb_full_clock_loss``: frames exact, mismatches
     - 3 of 5, 0
     - 3 of 5, 0
     - 5 of 6, 0
   * - ``tb_full_clock_loss``: latency
     - 19.236 lines, spread 85 ps
     - 19.226 lines, spread 66 ps
     - 19.226 lines, spread 86 ps
   * - Video back after the clock returns
     - 1.01 frames
     - 1.02 frames
     - not stopped
   * - Wall time, ``tb_full`` and ``tb_full_clock_loss``
     - 420 s, 692 s
     - 505 s, 848 s
     -

The first frame of each run sets the key and is not compared, and in the
clock-loss case the other frames of port 0 are the lost frames and the relock
frame, which are black and flagged as the test expects. Every line is
processed within its line time, because a frame that fell behind would show
a varying latency or an underrun at the port, and neither occurred. The
latency is constant within 2 ns and below the limit of 20 lines. It is 0.058
lines (A) and 0.078 lines (B) longer than on bdcd11b, which is the stall
allowance of 128 pixel times.

B was run again on a144fbe, the final RTL of its split line store and raw
store select copies (``--all-full --variant B``). Both cases passed with the
same figures: every pixel exact, latency 19.226 lines on both ports (spread
1.9 ns and 66 ps), video back after 1.02 frames, wall times 474 s and 811 s.
A was not run again, because every RTL change after 9259ba2 lies in the
store layouts that only B builds.

Release set with the tunnel case
--------------------------------

Commit: aba9f0e (``tb_full_tunnel`` in ``make tb-full``, B's camera 1 on
``headlights``, six jobs longest first). The RTL is that of release 1.1.

``make full`` is made of ``tb-full``, ``full-report`` (after ``pnr-A`` and
``pnr-B``, each after its synthesis), ``shell-record`` and ``units``.
``tb-full`` now runs twelve runs with six simulations side by side, because
the eight nextpnr seeds hold 8 of the release machine's 15 cores. The runner
starts the runs in this order (``run_case.py --all-full --list``)::

    tb_full_tunnel B full
    tb_full_tunnel A full
    tb_full_sequence B full
    tb_full_sequence A full
    tb_full_clock_loss B full
    tb_stall_frame_fast B full
    tb_full_clock_loss A full
    tb_stall_frame_slow B full
    tb_stall_frame_fast A full
    tb_stall_frame_slow A full
    tb_full B full
    tb_full A full

We checked the order of make's jobs with ``make -k -jN full
SHELL=<script>``, where the script logged each recipe and slept a scaled
time instead of running it. With ``-j4`` make starts both syntheses,
``tb-full`` and ``units`` at once and each place and route as soon as its
synthesis ends. With ``-j3`` ``pnr-B`` waits for ``units``, and with ``-j2``
the two place and route targets run one after the other. The release run is
therefore ``make -k -j4 full``.

Expected length of each part, on figures already measured:

.. list-table::
   :header-rows: 1

   * - Part
     - Cores
     - Expected wall time
     - Source of the figure
   * - ``synth-A``, ``synth-B``
     - 1 each
     - 133 s, 180 s
     - ``make synth`` on aba9f0e's RTL, both side by side
   * - ``units``
     - 4
     - 177 s
     - ``make units``, same tree, alone
   * - ``pnr-A``, four seeds
     - 4
     - 14 to 37 minutes a seed
     - ``runs/pnr-a.rst``
   * - ``pnr-B``, four seeds
     - 4
     - up to the 100-minute limit of a seed
     - release run of b698628 (107 min 46 s in all)
   * - ``tb-full``, ten shorter runs
     - 4 of the 6 jobs
     - done after about 39 minutes of simulation
     - release run of b698628, spread over the jobs in the order above
   * - ``tb-full``, ``tb_full_tunnel`` A
     - 1
     - about 100 minutes
     - 5,778 s of simulation on 09a5f8f
   * - ``tb-full``, ``tb_full_tunnel`` B
     - 1
     - about 130 minutes
     - 7,499 s of simulation on 09a5f8f, plus builds, the expected frames
       and the key figures

``make full`` should therefore take about 2 h 10 min, set by the tunnel run
of B, while B's synthesis and place and route end after at most 1 h 45 min.
During the first 40 minutes 14 cores are busy, and ``units`` adds four more
for its first three minutes. A frame of B took 137 s in the reduced run
below, which gives 110 minutes for 48 frames. On 09a5f8f, with about ten
cores busy, it was 156 s.

The tunnel run of B is the longer part by about 25 minutes, and we keep it
whole. It cannot be split by camera, because the apart figure needs both
cameras in one simulation, and a later part of the 48 frames cannot be run
alone, because the smoothed key carries every frame before it. A build with
Verilator's ``--threads 2`` is no way out either. It ran the 12 frames of the
reduced run of B in 2,449 s against 1,648 s single-threaded, with the same
figures, on the same shared machine. If the release run must not outlast
place and route, the 48 frames stay and the run must start earlier, for
example by running ``make tb-tunnel`` ahead of ``make full`` on the same
checkout.

Reduced run
~~~~~~~~~~~

The tunnel case has no short form, so we ran its first 12 full frames
through a temporary change of ``gen_vectors.py`` that replaced
``frames_full`` by 12. The change was made in a scratch checkout of
aba9f0e and was not committed::

    TEMP_FRAMES=12 build/venv/bin/python tb/top/run_case.py --full --jobs 2 tests/cases/tb_full_tunnel.json

Every pixel of the 12 frames matched the model, on A's port and on both
ports of B, with a latency of 19.235 lines (A) and 19.226 lines (B). Both
runs fail as a cut run must, because the settling figure sees only 3 frames
after the step. The other figures of B pass, and their values are those of
the model study at B's size:

.. code-block:: text

    KEY camera 0 moves by more than 1 code and 5 times as much as camera 1 into
      frames 8, 9, 10, 11 (largest 84.64 codes against 1.48), frames 1 to 11
      (sequence frames 1 to 11)
    KEY camera 1 largest change 1.65 codes into frame 10 (sequence frame 10),
      bound 2 codes, frames 1 to 11 (sequence frames 1 to 11)
    KEY camera 1 moves by more than 1 code and 5 times as much as camera 0 into
      frames 6, 7 (largest 9.89 codes against 0.00), frames 1 to 11 (sequence
      frames 1 to 11)
    camera 0 run ends 3 frames after the step, too few to see the bound of 36
      frames and 3 more

.. list-table::
   :header-rows: 1

   * - Figure
     - A
     - B
   * - Frames exact against the model, mismatches
     - 12 of 12, 0
     - 12 of 12, 0 on each port
   * - Simulation time, 12 frames, two runs side by side
     - 1,286 s
     - 1,648 s
   * - Wall time of the command, builds included
     - 1,890 s for both
     - (same command)

The machine was shared with other full-size runs at the time.

Checks seen to fail
~~~~~~~~~~~~~~~~~~~

``tb/top/key_figures.py`` of 782399c was run again on copies of B's folder
of the reduced run.

.. list-table::
   :header-rows: 1

   * - Bad input
     - Result
   * - Camera 1's captured and expected frames replaced by camera 0's, as
       when both cameras ran ``tunnel_step``
     - ``camera 0 never moves by more than 1 code and 5 times as much as
       camera 1`` and the same for camera 1, each with ``frames 1 to 11``,
       exit code 1
   * - Camera 1's captured frames 8 to 11 raised by camera 0's change since
       frame 7 (85 to 58 codes), as a camera 1 that followed camera 0's key
       would show
     - camera 0's apart figure fails as above, and camera 1's whole picture
       differs from the model in frames 8 to 11, exit code 1

Not run
~~~~~~~

- The 48 frames of the new form, in A and B, and ``make full`` with the
  six jobs. The lengths above are estimates from earlier runs.
- The headlight figure of camera 1 over frames 1 to 47 on the RTL. The
  model study gives 1.65 codes into frame 10 at B's size.

Release run of 70ca987
----------------------

The release run (``make -k -j6 full``, clean clone, six full-size jobs beside
the place and route of both variants and ``make tb-long``) passed the ten
runs of the release set that it finished, all side by side from the start:

.. code-block:: text

    PASS A   740.0 s  tb_full
    PASS B   937.6 s  tb_full
    PASS A  1265.8 s  tb_full_clock_loss
    PASS B  1812.1 s  tb_full_clock_loss
    PASS A  2158.9 s  tb_full_sequence
    PASS B  2747.1 s  tb_full_sequence
    PASS A  1272.7 s  tb_stall_frame_fast
    PASS B  1694.2 s  tb_stall_frame_fast
    PASS A  1063.5 s  tb_stall_frame_slow
    PASS B  1384.0 s  tb_stall_frame_slow

These took 1.6 to 1.9 times as long as in the release run of release 1.1,
because 17 processes shared 15 cores for the first half hour. ``tb_full``
gave 19.237 lines in A and 19.229 on both ports of B, ``tb_full_clock_loss``
video back after 1.01 and 1.02 frames, and ``tb_full_sequence`` a largest
change of 1.64 codes (A) and 1.65 codes (B) into sequence frame 10, against
the bound of 2 codes.

``tb_full_tunnel`` averaged about 3.8 min per frame in A and 4.7 in B. The
machine was shut down 2 h 43 min after the start of the run, with A at frame
41 and B at frame 33 of frames 0 to 47, every compared frame equal to the
model. The
estimate of about 2 hours for B's tunnel run above did not hold. The tunnel
cases were then run alone (below).

Tunnel run of ad77057
---------------------

The tunnel cases of release 1.2 were run alone with ``make tb-tunnel`` on a
clean clone of ad77057, whose RTL, testbench and flow are those of 70ca987,
with an empty build folder. Both passed:

.. code-block:: text

    PASS A 10227.5 s  tb_full_tunnel
    PASS B 11572.9 s  tb_full_tunnel

    A  CAPTURE port0 frames=49 exact=48 ... mismatches alt0=0
       LATENCY port0 min_lines=19.236 max_lines=19.237
       KEY camera 0 settles 33 frames after the step at frame 8 (within
         tolerance from frame 41 through 47), bound 36 frames, frames 1 to 47
    B  CAPTURE port0 frames=49 exact=48 ..., port1 frames=49 exact=48 ...
       LATENCY port0 min_lines=19.229, port1 min_lines=19.229
       KEY camera 0 settles 33 frames after the step at frame 8 (within
         tolerance from frame 41 through 47), bound 36 frames, frames 1 to 47
       KEY camera 0 moves by more than 1 code and 5 times as much as camera 1
         into frames 8, 9, 10, 11, 13, 14, 16, 17, 18, 21 (largest 84.64 codes
         against 1.48), frames 1 to 47
       KEY camera 1 largest change 1.65 codes into frame 10 (sequence frame
         10), bound 2 codes, frames 1 to 47
       KEY camera 1 moves by more than 1 code and 5 times as much as camera 0
         into frames 6, 7, 36 (largest 9.89 codes against 0.00), frames 1 to 47

Every pixel of the 48 frames matched the model on A's port and on both
ports of B. ``CORE_LATENCY`` measured 97 in A and 127 in B on every frame.
The settling figure covers frames 1 to 47 in both variants and equals the
model study's 33 frames. B's camera 1 meets the headlight bound over the
whole sequence, frames 1 to 47, and the apart figures show each camera's
picture moving where the other's stays nearly still.

The command took 201 min 20 s, builds and expected frames included. The
simulations averaged 3.6 min per frame in A and 4.0 in B: about 3.2 and 3.6
in the first 40 minutes, with little else on the machine, and about 3.7 and
4.1 while the rate measurements below shared it for about an hour. B's 48
frames took 3 h 13 min of simulation.

Length of the full-size runs
----------------------------

Release 1.2 asks that ``make full`` take about as long as B's place and
route (about 1 h 50 min in the release run, three seeds of four at the
100-minute limit). The tunnel cases set its length, and on the release 1.2
testbench they run more slowly than on that of release 1.1. At the 3.6 min
per frame that B's tunnel case reached with little else on the machine, its
48 frames need about 2 h 55 min, and beside the rest of ``make full`` about
4 hours.

Rate of B's simulation at nine commits. Each row is ``run_case.py --full
--variant B tests/cases/tb_full.json`` in a checkout of that commit, all
nine side by side with the two tunnel simulations below (11 simulations on
15 cores), as seconds per frame from camera 0's captured bytes (2,764,800 a
frame) over the same 5 to 6 minutes of each run:

.. list-table::
   :header-rows: 1

   * - Commit
     - Testbench and RTL
     - s per frame
   * - aba9f0e
     - release 1.1 set with the tunnel case
     - 128
   * - e911222
     - IDDRX2F window model
     - 177
   * - 8b01ee1
     - core latency check, no window model
     - 130
   * - 71de63e
     - bring-up host, no window model
     - 158
   * - c0435f6
     - latency check and commit cases, no window model
     - 132
   * - 5f09a61
     - both lines merged with the settings copies
     - 197
   * - b9746d2
     - bring-up over I2C and XCLR
     - 210
   * - be80372
     - sensor register cases
     - 209
   * - ad77057
     - release 1.2 testbench and RTL
     - 213

The figures of one batch compare with each other only: the tunnel run and
the other runs beside them changed the load, and a repeat of ad77057 in a
later batch gave other absolute figures. The window model and the bring-up
host each slow the simulation, and the settings copies in the RTL do not
(c0435f6 holds them). A ``perf`` profile of the running B tunnel simulation
(20 s) puts the time in Verilator's scheduler: ``eval_act`` 13.8 %, the
trigger evaluation 13.4 %, the coroutine resume and trigger queues about
25 %, and the design's NBA region 3.0 %. The cost is per event of the
bit-level LVDS stimulus and its cell models, not per clock of the design.

Two IDDRX2F models were tried on the release 1.2 testbench in scratch
checkouts and not committed:

- A model that decides each sample at its edge and lets a later change of D
  within the hold time spoil it, without a delay per ECLK edge. It gave the
  same captured video, window counts, chosen settings and latency lines as
  the committed model on all 92 short runs, the six runs of ``make tb-long``
  and ``tb_full`` in B. A first form, which also counted a change of D at
  exactly 320 ps after the edge, differed in the window counts of three runs,
  so the form compared here leaves that instant out as the committed model
  does. ``tb_full`` in B took 917.6 s against 987.0 s for the committed model
  side by side, 7 % less, and the six runs of ``make tb-long`` 14 to 20 %
  less in runs started ten minutes apart.
- The model without a window, as at release 1.1, with the testbench of
  ad77057, captured 6.32 MB of B's video in 600 s, against 4.88 MB for the
  committed model and 4.90 MB for the model above, in the same batch.

So the window costs about a quarter of B's full-size simulation time, and
little of it lies in the delay per edge. Most of it follows the change of D
that every window check needs. The window is what the bring-up cases test,
so it stays. The first model was not adopted, because 7 % leaves the tunnel
case well above B's place and route and every release figure was taken with
the committed model.

``make full`` therefore stays longer than B's place and route. The earlier
attempts are the six side-by-side jobs, longest first (aba9f0e, above), and
Verilator's ``--threads 2``, which was slower on a shared machine (above).
The tunnel case cannot be split, because the smoothed key carries every
frame before it and the apart figure needs both cameras in one simulation.
Not tried: building the full-size cases without the window. Every lane of
the tunnel run counted no sample inside the window, so their video would
not change, and the run without a window above suggests about a quarter less
time, which still leaves B's tunnel case above B's place and route.

Release 1.2.2 run of e2446cb
----------------------------

``make -k -j6 full`` on a clean clone of e2446cb (the SPI read registered,
otherwise the RTL of release 1.2.1), beside the two layouts of release
1.2.2. Ten of twelve runs pass. Both tunnel runs failed by the runner's
4-hour limit with every captured frame exact.

.. code-block:: text

    PASS A  1288.1 s  tb_full
    PASS B  1650.9 s  tb_full
    PASS A  2343.2 s  tb_full_clock_loss
    PASS B  4326.1 s  tb_full_clock_loss
    PASS A  5357.8 s  tb_full_sequence
    PASS B  5949.1 s  tb_full_sequence
    PASS A  2108.4 s  tb_stall_frame_fast
    PASS B  4173.9 s  tb_stall_frame_fast
    PASS A  1855.4 s  tb_stall_frame_slow
    PASS B  2306.7 s  tb_stall_frame_slow
    FAIL A 14400.0 s  tb_full_tunnel   (case frames 0 to 38 captured, all exact)
    FAIL B 14400.0 s  tb_full_tunnel   (case frames 0 to 31 on both ports, all exact)

Latency 19.236 to 19.237 lines in A and 19.229 in B, video back after 1.01
(A) and 1.02 (B) frames, headlight change 1.64 (A) and 1.65 (B) codes into
sequence frame 10. The tunnel runs took 6.2 minutes per frame in A and 7.5
in B on average beside place and route, against 3.6 in B alone in release
1.2. Their settling and apart figures were not computed.

Tunnel run of b53baba
---------------------

The tunnel cases of release 1.2.2 were run alone with ``make tb-tunnel`` on
a clean clone of b53baba, with an empty build folder. Its RTL is that of
e2446cb; only the runner's time limit (25,000 s) changed in the testbench.
Both passed:

.. code-block:: text

    PASS A 11346.1 s  tb_full_tunnel
    PASS B 13007.6 s  tb_full_tunnel

    A  CAPTURE port0 frames=49 exact=48 ... problems=0 ... mismatches alt0=0
       LATENCY port0 min_lines=19.236 max_lines=19.237
       CORE_LATENCY camera0 frames=48 measured=97..97 expected=97
       KEY camera 0 settles 33 frames after the step at frame 8 (within
         tolerance from frame 41 through 47), bound 36 frames, frames 1 to 47
    B  CAPTURE port0 frames=49 exact=48 ..., port1 frames=49 exact=48 ...
       LATENCY port0 min_lines=19.229, port1 min_lines=19.229
       CORE_LATENCY camera0, camera1 frames=48 measured=127..127 expected=127
       KEY camera 0 settles 33 frames after the step at frame 8 (within
         tolerance from frame 41 through 47), bound 36 frames, frames 1 to 47
       KEY camera 0 moves by more than 1 code and 5 times as much as camera 1
         into frames 8, 9, 10, 11, 13, 14, 16, 17, 18, 21 (largest 84.64 codes
         against 1.48), frames 1 to 47
       KEY camera 1 largest change 1.65 codes into frame 10 (sequence frame
         10), bound 2 codes, frames 1 to 47
       KEY camera 1 moves by more than 1 code and 5 times as much as camera 0
         into frames 6, 7, 36 (largest 9.89 codes against 0.00), frames 1 to 47

Every pixel of the 48 frames matched the model on A's port and on both
ports of B, and every figure equals that of release 1.2 (ad77057). The
command took 228 min 21 s, builds and expected frames included. The
simulations averaged about 3.9 min per frame in A and 4.5 in B; the CI run
of b53baba shared the machine for its first 10 minutes.

An earlier run of the same cases with the same RTL, on a clean clone of
a79953c beside the final layout of 99f13ec, was ended by a shutdown of the
machine about 4 h 25 min after its start. At the last reading of its
captured bytes, four hours in, A was in case frame 40 and B in case frame
34. Its log was lost with the machine, so its frame compare was not read.

Earlier runs
------------

On bdcd11b (RTL of 84dcd6c) the clock-loss case gave 19.178 lines (A) and
19.149 (B) and video back after 1.01 and 1.02 frames.

Before the relock fix the same case returned video after 2.01 frames in A and
2.02 in B (measured to the first DE), which missed the two-frame requirement.
Black then lasted until the next frame start after the receiver came back, so
the port refused that frame start and locked one frame later. Black now ends
at the receiver release.
