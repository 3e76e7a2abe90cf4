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

Earlier runs
------------

On bdcd11b (RTL of 84dcd6c) the clock-loss case gave 19.178 lines (A) and
19.149 (B) and video back after 1.01 and 1.02 frames.

Before the relock fix the same case returned video after 2.01 frames in A and
2.02 in B (measured to the first DE), which missed the two-frame requirement.
Black then lasted until the next frame start after the receiver came back, so
the port refused that frame start and locked one frame later. Black now ends
at the receiver release.
